// Synthetic snapshot
#include "synth.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <random>
#include <set>
#include <stdexcept>
#include <vector>

#include "text.hpp"

namespace qskew {

namespace {

struct SceneSpec {
    const char* name;
    const char* mode;
    const char* corner;
    const char* role;
    double stepScale;
};

const SceneSpec kScenes[] = {
    {"ss_func", "func", "ss", "slow", 1.0},   {"ff_func", "func", "ff", "fast", 0.4},
    {"tt_func", "func", "tt", "typical", 0.6}, {"ss_alt", "alt", "ss", "slow", 1.0},
    {"ff_alt", "alt", "ff", "fast", 0.4},     {"tt_alt", "alt", "tt", "typical", 0.6}};

class Writer {
public:
    void add(const char* format, ...)
    {
        char line[1024];
        va_list arguments;
        va_start(arguments, format);
        std::vsnprintf(line, sizeof line, format, arguments);
        va_end(arguments);
        text_ += line;
        text_ += '\n';
    }

    void save(const std::string& path) const
    {
        std::FILE* file = std::fopen(path.c_str(), "wb");
        if (!file || std::fwrite(text_.data(), 1, text_.size(), file) != text_.size() || std::fclose(file) != 0)
            throw std::runtime_error("cannot write " + path);
    }

private:
    std::string text_;
};

struct SinkSpec {
    std::string pin;
    const char* kind;
    int net;
    int clock;
    bool port;
    double latency;
};

struct EndpointSpec {
    std::string pin;
    const char* kind;
    int capture;
    bool target;
};

std::string ps(double value)
{
    return formatTime(static_cast<Time>(std::llround(value * kTimeScale)));
}

}  // namespace

void writeSynthetic(const SynthOptions& options)
{
    std::mt19937_64 random(options.seed);
    auto uniform = [&](double low, double high) {
        return low + (high - low) * static_cast<double>(random() >> 11) / 9007199254740992.0;
    };
    auto pick = [&](int count) { return static_cast<int>(random() % static_cast<unsigned long long>(count)); };
    auto normal = [&](double mean, double spread) {
        double sum = 0;
        for (int i = 0; i < 4; ++i)
            sum += uniform(-1, 1);
        return mean + spread * sum * 0.866;
    };

    int sceneCount = options.scenes;
    Writer out;
    char checksum[40];
    std::snprintf(checksum, sizeof checksum, "%016llx%016llx", options.seed * 0x9e3779b97f4a7c15ULL,
                  options.seed ^ 0xc2b2ae3d27d4eb4fULL);
    out.add("qskew-snapshot 1 synth_block %s %s", checksum, options.tree ? "tree" : "route");
    out.add("units ps um fF");
    for (int c = 0; c < sceneCount; ++c)
        out.add("scene %s %s %s %s 1.05 0.95", kScenes[c].name, kScenes[c].mode, kScenes[c].corner,
                kScenes[c].role);
    out.add("clock clk_core 800");
    out.add("clock clk_egress 1000");
    out.add("keepout core 0 0 600 600");
    out.add("keepout macro 100 100 160 180");
    out.add("keepout blockage 400 400 420 420");

    // Build a clock tree of two roots and three levels of buffers
    struct NetSpec {
        std::string name;
        std::string driver;
        const char* kind;
        int parent;
        int clock;
        double latency;
    };
    std::vector<NetSpec> nets;
    std::vector<int> leaves;
    const char* clockNames[] = {"clk_core", "clk_egress"};
    for (int k = 0; k < 2; ++k) {
        nets.push_back({clockNames[k], clockNames[k], "port", -1, k, 0});
        int root = static_cast<int>(nets.size()) - 1;
        for (int a = 0; a < 8; ++a) {
            int n1 = static_cast<int>(nets.size());
            nets.push_back({"clknet_" + std::to_string(n1), "clkbuf_" + std::to_string(n1), "buffer", root, k,
                            uniform(90, 110)});
            for (int b = 0; b < 8; ++b) {
                int n2 = static_cast<int>(nets.size());
                nets.push_back({"clknet_" + std::to_string(n2), "clkbuf_" + std::to_string(n2), "buffer", n1, k,
                                nets[n1].latency + uniform(90, 110)});
                for (int d = 0; d < 8; ++d) {
                    int n3 = static_cast<int>(nets.size());
                    nets.push_back({"clknet_" + std::to_string(n3), "clkbuf_" + std::to_string(n3), "buffer", n2,
                                    k, nets[n2].latency + uniform(90, 110)});
                    leaves.push_back(n3);
                }
            }
        }
    }

    // Place SRAMs on shared leaves, and clock gates with their flops
    std::vector<SinkSpec> sinks;
    std::vector<int> movable, srams, gates, gateNet;
    std::vector<std::vector<int>> gated;
    int sramCount = std::max(1, options.movable * 35 / 100);
    for (int i = 0; i < options.movable; ++i) {
        int leaf = leaves[pick(static_cast<int>(leaves.size()))];
        bool sram = i < sramCount;
        int index = static_cast<int>(sinks.size());
        std::string name = sram ? "u_ram" + std::to_string(i) : "u_cg" + std::to_string(i);
        int net = leaf;
        if (sram && i % 2 == 0) {
            net = static_cast<int>(nets.size());
            nets.push_back({"clknet_ram" + std::to_string(i), "clkbuf_ram" + std::to_string(i), "buffer", leaf,
                            nets[leaf].clock, nets[leaf].latency + uniform(40, 60)});
        }
        sinks.push_back({name + "/CLK", sram ? "sram" : "gate", net, nets[net].clock, false,
                         nets[net].latency + uniform(20, 40)});
        movable.push_back(index);
        (sram ? srams : gates).push_back(index);
        if (!sram) {
            int output = static_cast<int>(nets.size());
            nets.push_back({"gclk_" + std::to_string(i), name, "gate", leaf, nets[leaf].clock,
                            nets[leaf].latency + uniform(40, 60)});
            gateNet.push_back(output);
        }
    }
    int gatedTotal = (options.sinks - static_cast<int>(sinks.size())) / 4;
    gated.resize(gates.size());
    for (std::size_t g = 0; g < gates.size(); ++g) {
        int count = std::max(1, static_cast<int>(gatedTotal / gates.size() * uniform(0.3, 1.7)));
        for (int j = 0; j < count && static_cast<int>(sinks.size()) < options.sinks; ++j) {
            int net = gateNet[g];
            gated[g].push_back(static_cast<int>(sinks.size()));
            sinks.push_back({"u_core/g" + std::to_string(g) + "_r" + std::to_string(j) + "/CK", "register", net,
                             nets[net].clock, false, nets[net].latency + uniform(20, 30)});
        }
    }
    std::vector<int> registers;
    for (std::size_t g = 0; g < gated.size(); ++g)
        registers.insert(registers.end(), gated[g].begin(), gated[g].end());
    while (static_cast<int>(sinks.size()) < options.sinks) {
        int leaf = leaves[pick(static_cast<int>(leaves.size()))];
        int index = static_cast<int>(sinks.size());
        registers.push_back(index);
        sinks.push_back({"u_core/r" + std::to_string(index) + "/CK", "register", leaf, nets[leaf].clock,
                         uniform(0, 1) < 0.02, nets[leaf].latency + uniform(20, 30)});
    }

    for (std::size_t n = 0; n < nets.size(); ++n)
        out.add("net %zu %s %s %s %s -", n, nets[n].name.c_str(), nets[n].kind, nets[n].driver.c_str(),
                nets[n].parent < 0 ? "-" : std::to_string(nets[n].parent).c_str());
    for (std::size_t i = 0; i < sinks.size(); ++i)
        out.add("sink %zu %s %s %d %s %d", i, sinks[i].pin.c_str(), sinks[i].kind, sinks[i].net,
                clockNames[sinks[i].clock], sinks[i].port ? 1 : 0);
    for (int m : movable)
        out.add("movable %d %s", m, uniform(0, 1) < 0.1 && sinks[m].kind[0] == 'g' ? "fixed" : "-");
    for (std::size_t i = 0; i < sinks.size(); ++i)
        for (int c = 0; c < sceneCount; ++c)
            out.add("arrival %zu %s %s", i, kScenes[c].name,
                    ps(sinks[i].latency * (0.5 + kScenes[c].stepScale)).c_str());

    // Take each clock's mean from one register, per corner
    for (int k = 0; k < 2; ++k) {
        std::vector<int> own;
        double total = 0;
        for (int r : registers)
            if (sinks[r].clock == k) {
                own.push_back(r);
                total += sinks[r].latency;
            }
        if (own.empty())
            continue;
        int chosen = own[pick(static_cast<int>(own.size()))];
        double mean = total / own.size();
        std::vector<std::string> corners;
        for (int c = 0; c < sceneCount; ++c) {
            if (std::find(corners.begin(), corners.end(), kScenes[c].corner) != corners.end())
                continue;
            corners.push_back(kScenes[c].corner);
            out.add("mean %s %s %d %s", clockNames[k], kScenes[c].corner, chosen,
                    ps(mean * (0.5 + kScenes[c].stepScale)).c_str());
        }
    }

    // Offer a few edits a movable sink
    int editId = 0;
    for (std::size_t i = 0; i < movable.size(); ++i) {
        int sink = movable[i];
        bool sram = sinks[sink].kind[0] == 's';
        int share = options.edits / static_cast<int>(movable.size()) +
                    (static_cast<int>(i) < options.edits % static_cast<int>(movable.size()) ? 1 : 0);
        double step = sram ? uniform(70, 80) : uniform(30, 40);
        const int stepsList[] = {1, 2, -1, 1, 3, -2, 2, 1};
        const std::string& net = nets[sinks[sink].net].name;
        for (int j = 0; j < share; ++j) {
            int steps = stepsList[j % 8];
            int id = editId++;
            bool weak = j == 3;
            double x = uniform(10, 590), y = uniform(10, 590);
            if (j == 5 && i % 7 == 0) {
                x = 130;
                y = 140;
            }
            std::string arguments;
            const char* kind;
            int tap = -1;
            double area;
            if (steps > 0) {
                kind = "insert";
                area = steps * (weak ? 0.22 : 0.29);
                std::string from = net;
                for (int b = 0; b < steps; ++b) {
                    std::string buffer = "qskew_buf_" + std::to_string(id) + "_" + std::to_string(b);
                    std::string newNet = "qskew_net_" + std::to_string(id) + "_" + std::to_string(b);
                    char record[512];
                    std::snprintf(record, sizeof record, "insert:%s:%s:%s:%s:%s:%.1f:%.1f", buffer.c_str(),
                                  weak ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R",
                                  b == 0 ? sinks[sink].pin.c_str() : ("qskew_buf_" + std::to_string(id) + "_" +
                                                                      std::to_string(b - 1) + "/A")
                                                                         .c_str(),
                                  from.c_str(), newNet.c_str(), x, y);
                    arguments += (b ? ";" : "") + std::string(record);
                    from = newNet;
                }
            } else if (steps == -1 && nets[sinks[sink].net].name.rfind("clknet_ram", 0) == 0) {
                kind = "resize";
                area = 0.07;
                arguments = "resize:" + nets[sinks[sink].net].driver + ":BUFx4_ASAP7_75t_R:BUFx8_ASAP7_75t_R";
            } else {
                kind = "move";
                area = 0.0;
                tap = sinks[sink].net;
                for (int up = 0; up < -steps + (sram ? 1 : 0) && nets[tap].parent >= 0; ++up)
                    tap = nets[tap].parent;
                arguments = "move:" + sinks[sink].pin + ":" + net + ":" + nets[tap].name;
            }
            double slew = weak ? uniform(100, 120) : uniform(30, 55);
            out.add("edit %d %d %d %s %.4f %s %.3f %s", id, sink, steps, kind, area, ps(slew).c_str(),
                    uniform(8, 25), arguments.c_str());
            double shape = uniform(0.9, 1.1);
            for (int c = 0; c < sceneCount; ++c)
                out.add("delay %d %s %s", id, kScenes[c].name,
                        ps(steps * step * shape * kScenes[c].stepScale * uniform(0.95, 1.05)).c_str());

            // Speed the leaf of an isolated pin, and load the net above a new tap
            for (int c = 0; c < sceneCount; ++c) {
                double scale = kScenes[c].stepScale;
                if (steps > 0)
                    out.add("side %d %d %s %s", id, sinks[sink].net, kScenes[c].name,
                            ps(-(sram ? uniform(10, 37) : uniform(2, 8)) * scale).c_str());
                else if (kind[0] == 'm')
                    out.add("side %d %d %s %s", id, tap, kScenes[c].name, ps(uniform(2, 6) * scale).c_str());
            }
        }
    }

    // List endpoints
    std::vector<EndpointSpec> endpoints;
    std::vector<int> targetEndpoints;
    for (int s : srams) {
        std::string instance = sinks[s].pin.substr(0, sinks[s].pin.rfind('/'));
        for (int b = 0; b < 8; ++b)
            endpoints.push_back({instance + "/D[" + std::to_string(b) + "]", "sram_data", s, true});
        for (int b = 0; b < 6; ++b)
            endpoints.push_back({instance + "/A[" + std::to_string(b) + "]", "sram_address", s, true});
        endpoints.push_back({instance + "/CE", "sram_control", s, true});
        endpoints.push_back({instance + "/WE", "sram_control", s, true});
    }
    for (int g : gates) {
        std::string instance = sinks[g].pin.substr(0, sinks[g].pin.rfind('/'));
        endpoints.push_back({instance + "/EN", "gate_enable", g, true});
    }
    int targetCount = static_cast<int>(endpoints.size());
    for (int o = 0; o < 40; ++o)
        endpoints.push_back({"out_" + std::to_string(o), "output", -1, false});
    int registerStart = static_cast<int>(endpoints.size());
    std::vector<int> order;
    for (std::size_t g = 0; g < gated.size(); ++g)
        order.insert(order.end(), gated[g].begin(), gated[g].end());
    std::vector<int> rest = registers;
    std::shuffle(rest.begin(), rest.end(), random);
    order.insert(order.end(), rest.begin(), rest.end());
    std::vector<char> listed(sinks.size(), 0);
    for (int r : order) {
        if (listed[r])
            continue;
        listed[r] = 1;
        std::string pin = sinks[r].pin;
        endpoints.push_back({pin.substr(0, pin.size() - 2) + "D", "register", r, false});
    }

    // Spend the arc budget on targets, SRAM outputs, ports and then registers
    struct ArcSpec {
        int endpoint;
        int launch;
        double setup;
        double hold;
    };
    // Skip a repeated launch of one endpoint, which the reader refuses
    std::vector<ArcSpec> arcs;
    std::set<std::pair<int, int>> seen;
    auto addArc = [&](const ArcSpec& arc) {
        if (seen.insert({arc.endpoint, arc.launch}).second)
            arcs.push_back(arc);
    };
    int budget = options.arcs / (2 * sceneCount);
    // Launch mostly from the same branch of the tree, as placement would
    auto branchOf = [&](int sink) {
        std::vector<int> path;
        for (int n = sinks[sink].net; n >= 0; n = nets[n].parent)
            path.push_back(n);
        return path.size() >= 3 ? path[path.size() - 3] : path.front();
    };
    std::vector<int> branch(sinks.size());
    std::vector<std::vector<int>> registersIn(nets.size());
    for (std::size_t i = 0; i < sinks.size(); ++i)
        branch[i] = branchOf(static_cast<int>(i));
    for (int r : registers)
        registersIn[branch[r]].push_back(r);
    auto near = [&](int capture) {
        if (capture >= 0 && uniform(0, 1) < 0.9) {
            const std::vector<int>& local = registersIn[branch[capture]];
            if (!local.empty())
                return local[pick(static_cast<int>(local.size()))];
        }
        return registers[pick(static_cast<int>(registers.size()))];
    };
    for (int e = 0; e < targetCount && static_cast<int>(arcs.size()) < budget; ++e)
        for (int l = 0; l < 3; ++l)
            addArc({e, near(endpoints[e].capture), normal(-30, 45), normal(60, 20)});
    for (int s : srams)
        for (int j = 0; j < 40 && static_cast<int>(arcs.size()) < budget; ++j)
            addArc({registerStart + pick(static_cast<int>(endpoints.size()) - registerStart), s, normal(200, 60),
                    normal(120, 30)});
    for (int o = 0; o < 40; ++o)
        addArc({targetCount + o, registers[pick(static_cast<int>(registers.size()))], normal(150, 60),
                normal(80, 20)});
    for (int e = registerStart; e < static_cast<int>(endpoints.size()) && static_cast<int>(arcs.size()) < budget;
         ++e) {
        int capture = endpoints[e].capture;
        int launch = sinks[capture].port && uniform(0, 1) < 0.5 ? -1 : near(capture);
        double hold = uniform(0, 1) < 0.002 ? uniform(-4, -1) : std::max(normal(70, 25), uniform(15, 30));
        addArc({e, launch, normal(260, 70), hold});
    }

    // Keep only endpoints that have arcs, and number them in order
    std::vector<int> endpointId(endpoints.size(), -1);
    int nextId = 0;
    for (const ArcSpec& arc : arcs)
        if (endpointId[arc.endpoint] < 0)
            endpointId[arc.endpoint] = nextId++;
    std::vector<int> byId(nextId);
    for (std::size_t e = 0; e < endpoints.size(); ++e)
        if (endpointId[e] >= 0)
            byId[endpointId[e]] = static_cast<int>(e);
    for (int id = 0; id < nextId; ++id) {
        const EndpointSpec& endpoint = endpoints[byId[id]];
        out.add("endpoint %d %s %s %s %d", id, endpoint.pin.c_str(), endpoint.kind,
                endpoint.capture < 0 ? "-" : std::to_string(endpoint.capture).c_str(), endpoint.target ? 1 : 0);
    }

    // Write the slack per scene, the worst setup giving the baseline WNS
    std::vector<std::vector<double>> setupFloor(nextId, std::vector<double>(sceneCount, 1e9));
    std::vector<std::vector<double>> holdFloor(nextId, std::vector<double>(sceneCount, 1e9));
    double worst = 1e9;
    std::string arcText;
    for (const ArcSpec& arc : arcs) {
        int id = endpointId[arc.endpoint];
        const EndpointSpec& endpoint = endpoints[arc.endpoint];
        std::string launch = arc.launch < 0 ? "port" : std::to_string(arc.launch);
        std::string start = arc.launch < 0 ? "in_" + std::to_string(id % 16) : sinks[arc.launch].pin;
        for (int c = 0; c < sceneCount; ++c) {
            double scale = kScenes[c].stepScale;
            double setup = arc.setup + (1.0 - scale) * 400;
            double hold = arc.hold + (scale - 0.4) * 60;
            worst = std::min(worst, setup);
            setupFloor[id][c] = std::min(setupFloor[id][c], setup);
            holdFloor[id][c] = std::min(holdFloor[id][c], hold);
            out.add("arc %s setup %s %d %s %s %s", kScenes[c].name, launch.c_str(), id, ps(setup).c_str(),
                    start.c_str(), endpoint.pin.c_str());
            out.add("arc %s hold %s %d %s %s %s", kScenes[c].name, launch.c_str(), id, ps(hold).c_str(),
                    start.c_str(), endpoint.pin.c_str());
        }
    }

    out.add("limits hold_guard 5");
    out.add("limits setup_guard 10");
    out.add("limits baseline_wns %s", ps(std::floor(worst * 1000) / 1000).c_str());
    out.add("limits area_budget 12");
    out.add("limits max_clock_slew 60");
    out.add("limits max_clock_cap 30");
    out.add("limits port_skew 30");
    out.add("limits mean_shift 10");
    out.add("limits hold_step_allowance %s", options.tree ? "20" : "0");
    out.add("limits hold_pad_area 0.29");
    out.save(options.snapshotPath);

    // Write the reference floors, a few of them above the start
    Writer reference;
    reference.add("qskew-reference 1 synth_block %s", options.tree ? "tree" : "route");
    for (int id = 0; id < nextId; ++id)
        for (int c = 0; c < sceneCount; ++c) {
            double lost = uniform(0, 1) < 0.01 ? 5.0 : 0.0;
            reference.add("floor %s %s %s %s", endpoints[byId[id]].pin.c_str(), kScenes[c].name,
                          ps(setupFloor[id][c] + lost).c_str(), ps(holdFloor[id][c]).c_str());
        }
    reference.save(options.referencePath);
}

}  // namespace qskew
