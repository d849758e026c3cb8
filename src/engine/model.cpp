// Solve model
#include "model.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <iterator>
#include <map>
#include <tuple>
#include <unordered_map>
#include <unordered_set>

namespace qskew {

namespace {

std::string instanceOf(const std::string& pin)
{
    std::size_t slash = pin.rfind('/');
    return slash == std::string::npos ? std::string() : pin.substr(0, slash);
}

// Lay the sinks out so that every net and every movable gate owns one
// contiguous range of positions.
void orderTree(const Snapshot& s, Model& model)
{
    int netCount = static_cast<int>(s.nets.size());
    int sinkCount = static_cast<int>(s.sinks.size());

    std::vector<std::vector<int>> children(netCount), sinksOn(netCount), outputs(sinkCount);
    std::unordered_map<std::string, std::vector<int>> netsByDriver;
    for (int n = 0; n < netCount; ++n) {
        if (s.nets[n].parent >= 0)
            children[s.nets[n].parent].push_back(n);
        if (s.nets[n].driverKind != DriverKind::Port)
            netsByDriver[s.nets[n].driver].push_back(n);
    }

    // Nest each node under the gate or divider sink that shares its pin
    std::vector<int> nodeOf(sinkCount, -1);
    std::vector<char> nested(sinkCount, 0);
    std::unordered_map<std::string, int> gateByPin;
    for (int i = 0; i < sinkCount; ++i)
        if (s.sinks[i].kind == SinkKind::Gate || s.sinks[i].kind == SinkKind::Divider)
            gateByPin.emplace(s.sinks[i].pin, i);
    for (int i = 0; i < sinkCount; ++i) {
        if (s.sinks[i].kind != SinkKind::Node)
            continue;
        auto gate = gateByPin.find(s.sinks[i].pin);
        if (gate != gateByPin.end()) {
            nodeOf[gate->second] = i;
            nested[i] = 1;
        }
    }
    for (int i = 0; i < sinkCount; ++i)
        if (!nested[i])
            sinksOn[s.sinks[i].net].push_back(i);

    // Find the nets that each sink drives
    std::vector<char> claimed(netCount, 0);
    model.netOwner.assign(netCount, -1);
    for (int i = 0; i < sinkCount; ++i) {
        const Sink& sink = s.sinks[i];
        auto found = netsByDriver.find(instanceOf(sink.pin));
        if (found == netsByDriver.end())
            continue;
        for (int n : found->second) {
            if (s.nets[n].parent == sink.net && !claimed[n]) {
                if (nodeOf[i] >= 0)
                    continue;
                outputs[i].push_back(n);
                claimed[n] = 1;
                model.netOwner[n] = i;
            } else if (sink.movable && s.nets[n].parent != sink.net) {
                throw InputError(s.path, s.nets[n].line,
                                 "net " + s.nets[n].name + " is driven by movable gate " + sink.pin +
                                     " but its parent is not the gate's net");
            }
        }
    }

    // Walk the tree without recursion
    enum Kind { VisitNet, EndNet, EmitSink, EndSink };
    struct Task {
        Kind kind;
        int id;
    };
    model.position.assign(sinkCount, -1);
    model.sinkAt.clear();
    model.netBegin.assign(netCount, 0);
    model.netEnd.assign(netCount, 0);
    std::vector<int> sinkEnd(sinkCount, 0);
    std::vector<Task> stack;
    for (int root = 0; root < netCount; ++root) {
        if (s.nets[root].parent >= 0)
            continue;
        stack.push_back({VisitNet, root});
        while (!stack.empty()) {
            Task task = stack.back();
            stack.pop_back();
            int here = static_cast<int>(model.sinkAt.size());
            switch (task.kind) {
            case VisitNet:
                model.netBegin[task.id] = here;
                stack.push_back({EndNet, task.id});
                for (auto it = children[task.id].rbegin(); it != children[task.id].rend(); ++it)
                    if (!claimed[*it])
                        stack.push_back({VisitNet, *it});
                for (auto it = sinksOn[task.id].rbegin(); it != sinksOn[task.id].rend(); ++it)
                    stack.push_back({EmitSink, *it});
                break;
            case EndNet:
                model.netEnd[task.id] = here;
                break;
            case EmitSink:
                model.position[task.id] = here;
                model.sinkAt.push_back(task.id);
                stack.push_back({EndSink, task.id});
                for (auto it = outputs[task.id].rbegin(); it != outputs[task.id].rend(); ++it)
                    stack.push_back({VisitNet, *it});
                if (nodeOf[task.id] >= 0)
                    stack.push_back({EmitSink, nodeOf[task.id]});
                break;
            case EndSink:
                sinkEnd[task.id] = here;
                break;
            }
        }
    }

    // Group sinks under their nearest movable ancestor
    model.movableOf.assign(sinkCount, -1);
    model.movableSink.clear();
    std::vector<int> byPosition;
    for (int i = 0; i < sinkCount; ++i)
        if (s.sinks[i].movable)
            byPosition.push_back(i);
    std::sort(byPosition.begin(), byPosition.end(),
              [&](int a, int b) { return model.position[a] < model.position[b]; });
    model.groupAt.assign(sinkCount, -1);
    for (int sink : byPosition) {
        int m = static_cast<int>(model.movableSink.size());
        model.movableSink.push_back(sink);
        model.movableOf[sink] = m;
        int begin = model.position[sink];
        model.subBegin.push_back(begin);
        model.subEnd.push_back(sinkEnd[sink]);
        model.parent.push_back(model.groupAt[begin]);
        std::fill(model.groupAt.begin() + begin, model.groupAt.begin() + sinkEnd[sink], m);
    }
    model.chain.resize(model.movableSink.size());
    for (int m = 0; m < model.movableCount(); ++m)
        for (int g = m; g >= 0; g = model.parent[g])
            model.chain[m].push_back(g);
}

bool insideStrictly(const Keepout& box, double x, double y)
{
    return x > box.x1 && x < box.x2 && y > box.y1 && y < box.y2;
}

// Nearest net above (or at) n that a clock gate, mux or divider drives
int nearestSelector(const Snapshot& s, int n)
{
    for (; n >= 0; n = s.nets[n].parent) {
        DriverKind kind = s.nets[n].driverKind;
        if (kind == DriverKind::Gate || kind == DriverKind::Mux || kind == DriverKind::Divider)
            return n;
    }
    return -1;
}

constexpr Load kNoLow = std::numeric_limits<Load>::min() / 4;
constexpr Load kNoHigh = std::numeric_limits<Load>::max() / 4;

Load loadUnits(double load)
{
    return std::llround(load * kLoadScale);
}

// Range of added load that keeps a net within the load and slew limits, or
// no worse than at the start where it was already over one
struct NetRange {
    Load capHigh = kNoHigh;
    Load slewLow = kNoLow;
    Load slewHigh = kNoHigh;
};

NetRange netRange(const Limits& limits, const Net& net)
{
    NetRange range;
    if (!net.loaded)
        return range;
    auto clamp = [](double units) {
        return static_cast<Load>(std::max<double>(kNoLow, std::min<double>(kNoHigh, units)));
    };
    double capRoom = std::max(limits.maxClockCap, net.load) - net.load;
    range.capHigh = clamp(std::floor(capRoom * kLoadScale + 1e-3));
    double slewRoom = static_cast<double>(std::max(limits.maxClockSlew, net.slew) - net.slew) / kTimeScale;
    if (net.slewPerFF > 0)
        range.slewHigh = clamp(std::floor(slewRoom / net.slewPerFF * kLoadScale + 1e-3));
    else if (net.slewPerFF < 0)
        range.slewLow = clamp(std::ceil(slewRoom / net.slewPerFF * kLoadScale - 1e-3));
    return range;
}

EditStatus judgeEdit(const Snapshot& s, const Model& model, const Edit& edit, int maxSteps,
                     const std::unordered_map<std::string, int>& netByName,
                     const std::unordered_map<std::string, std::vector<int>>& netsByDriver,
                     const std::vector<NetRange>& ranges, const std::unordered_set<std::string>& fixedGates)
{
    if (edit.slew > s.limits.maxClockSlew)
        return EditStatus::OverSlew;
    if (edit.cap > s.limits.maxClockCap)
        return EditStatus::OverCap;
    for (const AddedLoad& added : edit.added) {
        Load units = loadUnits(added.load);
        const NetRange& range = ranges[added.net];
        if (units > range.slewHigh || units < range.slewLow)
            return EditStatus::OverSlew;
        if (units > range.capHigh)
            return EditStatus::OverCap;
    }
    if (edit.steps > maxSteps || edit.steps < -maxSteps)
        return EditStatus::OutOfRange;

    auto untouchableNet = [&](const std::string& name) {
        auto found = netByName.find(name);
        return found != netByName.end() && s.nets[found->second].dontTouch;
    };
    const Sink& sink = s.sinks[edit.sink];
    int movable = model.movableOf[edit.sink];
    auto netOf = [&](const std::string& name) {
        auto found = netByName.find(name);
        return found == netByName.end() ? -1 : found->second;
    };
    auto servesAlone = [&](int n) {
        return n >= 0 && model.netBegin[n] >= model.subBegin[movable] && model.netEnd[n] <= model.subEnd[movable];
    };
    for (const ChangeRecord& record : edit.records) {
        const std::vector<std::string>& f = record.fields;
        if (f[0] == "insert") {
            double x = 0, y = 0;
            parseDecimal(f[6], 4, x);
            parseDecimal(f[7], 4, y);
            for (const Keepout& box : s.keepouts) {
                if (box.kind == "core" && (x < box.x1 || x > box.x2 || y < box.y1 || y > box.y2))
                    return EditStatus::Keepout;
                if (box.kind != "core" && insideStrictly(box, x, y))
                    return EditStatus::Keepout;
            }
            if (untouchableNet(f[4]))
                return EditStatus::Untouchable;
        } else if (f[0] == "remove") {
            if (untouchableNet(f[3]) || untouchableNet(f[4]))
                return EditStatus::Untouchable;
            if (!servesAlone(netOf(f[4])))
                return EditStatus::Shared;
        } else if (f[0] == "move") {
            if (untouchableNet(f[2]) || untouchableNet(f[3]))
                return EditStatus::Untouchable;
            int from = netOf(f[2]);
            int to = netOf(f[3]);
            if (from < 0 || to < 0 || nearestSelector(s, from) != nearestSelector(s, to))
                return EditStatus::AcrossTap;
        } else if (f[0] == "resize") {
            if (sink.fixedPlacement && f[1] == instanceOf(sink.pin))
                return EditStatus::Untouchable;

            // A gate's or divider's own cell moves only its node, never its clock pin
            if ((sink.kind == SinkKind::Gate || sink.kind == SinkKind::Divider) && f[1] == instanceOf(sink.pin))
                return EditStatus::Shared;
            if (sink.kind == SinkKind::Node && (s.nets[sink.net].dontTouch || fixedGates.count(sink.pin)))
                return EditStatus::Untouchable;
            auto driven = netsByDriver.find(f[1]);
            if (driven == netsByDriver.end())
                return EditStatus::Shared;
            for (int n : driven->second) {
                if (s.nets[n].dontTouch || s.nets[n].fixed)
                    return EditStatus::Untouchable;
                if (!servesAlone(n))
                    return EditStatus::Shared;
            }
        }
    }
    return EditStatus::Usable;
}

void chooseOptions(const Snapshot& s, Model& model, const std::vector<char>& excluded,
                   const std::vector<NetRange>& ranges)
{
    std::unordered_map<std::string, int> netByName;
    std::unordered_map<std::string, std::vector<int>> netsByDriver;
    for (int n = 0; n < static_cast<int>(s.nets.size()); ++n) {
        netByName.emplace(s.nets[n].name, n);
        if (s.nets[n].driverKind != DriverKind::Port)
            netsByDriver[s.nets[n].driver].push_back(n);
    }

    std::unordered_set<std::string> fixedGates;
    for (const Sink& sink : s.sinks)
        if (sink.kind == SinkKind::Gate && sink.fixedPlacement)
            fixedGates.insert(sink.pin);

    int movables = model.movableCount();
    model.status.assign(s.edits.size(), EditStatus::Usable);
    model.options.assign(movables, {});
    for (int e = 0; e < static_cast<int>(s.edits.size()); ++e) {
        if (!excluded.empty() && excluded[e])
            model.status[e] = EditStatus::Excluded;
        else
            model.status[e] = judgeEdit(s, model, s.edits[e], model.maxSteps, netByName, netsByDriver, ranges,
                                          fixedGates);
        if (model.status[e] == EditStatus::Usable)
            model.options[model.movableOf[s.edits[e].sink]].push_back(e);
    }

    model.offered.assign(movables, {});
    model.low.assign(movables, 0);
    model.high.assign(movables, 0);
    for (int m = 0; m < movables; ++m) {
        auto& options = model.options[m];
        std::sort(options.begin(), options.end(), [&](int a, int b) {
            if (s.edits[a].steps != s.edits[b].steps)
                return s.edits[a].steps < s.edits[b].steps;
            return s.edits[a].id < s.edits[b].id;
        });
        std::vector<int>& steps = model.offered[m];
        steps.push_back(0);
        for (int e : options)
            steps.push_back(s.edits[e].steps);
        std::sort(steps.begin(), steps.end());
        steps.erase(std::unique(steps.begin(), steps.end()), steps.end());
        model.low[m] = steps.front();
        model.high[m] = steps.back();
    }
}

// Give every net that usable edits load one row, in net order
void buildLoadRows(const Snapshot& s, Model& model, const std::vector<NetRange>& ranges)
{
    std::vector<int> rowOf(s.nets.size(), -1);
    for (int e = 0; e < static_cast<int>(s.edits.size()); ++e)
        if (model.status[e] == EditStatus::Usable)
            for (const AddedLoad& added : s.edits[e].added)
                if (loadUnits(added.load) != 0)
                    rowOf[added.net] = 0;
    for (int n = 0; n < static_cast<int>(s.nets.size()); ++n) {
        if (rowOf[n] < 0)
            continue;
        rowOf[n] = static_cast<int>(model.loadRows.size());
        model.loadRows.push_back({n, ranges[n].slewLow, std::min(ranges[n].capHigh, ranges[n].slewHigh)});
    }

    model.loads.assign(s.edits.size(), {});
    for (int e = 0; e < static_cast<int>(s.edits.size()); ++e) {
        if (model.status[e] != EditStatus::Usable)
            continue;
        for (const AddedLoad& added : s.edits[e].added) {
            Load units = loadUnits(added.load);
            if (units != 0)
                model.loads[e].push_back({rowOf[added.net], units});
        }
        std::sort(model.loads[e].begin(), model.loads[e].end());
    }
}

// A sink that a move takes to another net leaves the subtrees of the nets
// above its old net that are not above its new one, and joins the others.
// Side shifts of other edits on those nets stop or start reaching it.
void findInteractions(const Snapshot& s, Model& model)
{
    int netCount = static_cast<int>(s.nets.size());
    int movables = model.movableCount();
    std::unordered_map<std::string, int> netByName;
    for (int n = 0; n < netCount; ++n)
        netByName.emplace(s.nets[n].name, n);

    // Index the side shifts of usable edits by net
    std::vector<std::vector<std::pair<int, int>>> sidesOn(netCount);
    for (int e = 0; e < static_cast<int>(s.edits.size()); ++e)
        if (model.status[e] == EditStatus::Usable)
            for (int k = 0; k < static_cast<int>(s.edits[e].sides.size()); ++k)
                sidesOn[s.edits[e].sides[k].net].push_back({e, k});

    auto pathOf = [&](int n) {
        std::vector<int> path;
        for (; n >= 0; n = s.nets[n].parent)
            path.push_back(n);
        return path;
    };
    auto contains = [&](int outer, int inner) {
        return model.subBegin[outer] <= model.subBegin[inner] && model.subEnd[inner] <= model.subEnd[outer];
    };

    model.interactions.assign(s.edits.size(), {});
    model.reachedBy.assign(s.edits.size(), {});
    std::vector<std::vector<int>> partners(movables);
    std::vector<int> signOf(netCount, 0);
    for (int e = 0; e < static_cast<int>(s.edits.size()); ++e) {
        if (model.status[e] != EditStatus::Usable)
            continue;
        const Edit& edit = s.edits[e];
        const Sink& sink = s.sinks[edit.sink];
        int to = -1;
        for (const ChangeRecord& record : edit.records)
            if (record.fields[0] == "move" && record.fields[1] == sink.pin) {
                auto found = netByName.find(record.fields[3]);
                to = found == netByName.end() ? -1 : found->second;
            }
        if (to < 0 || to == sink.net)
            continue;

        // Mark the nets left and joined
        std::vector<int> before = pathOf(sink.net), after = pathOf(to), changed;
        for (int n : before)
            signOf[n] -= 1;
        for (int n : after)
            signOf[n] += 1;
        for (int n : before)
            if (signOf[n] != 0)
                changed.push_back(n);
        for (int n : after)
            if (signOf[n] != 0)
                changed.push_back(n);

        // Find the movable sinks whose subtree the move leaves or joins, from
        // the nearest sink that drives a net at or above the new net
        int m = model.movableOf[edit.sink];
        std::vector<int> inside, crossed;
        for (int g : model.chain[m])
            if (g != m)
                inside.push_back(g);
        std::vector<int> insideAfter;
        for (int n : after) {
            int owner = model.netOwner[n];
            if (owner < 0)
                continue;
            int group = model.groupAt[model.position[owner]];
            if (group >= 0)
                for (int g : model.chain[group])
                    if (g != m)
                        insideAfter.push_back(g);
            break;
        }
        std::sort(inside.begin(), inside.end());
        std::sort(insideAfter.begin(), insideAfter.end());
        std::set_symmetric_difference(inside.begin(), inside.end(), insideAfter.begin(), insideAfter.end(),
                                      std::back_inserter(crossed));

        // A sink that leaves a subtree trades the own shift of its edits for their
        // side shifts on the nets above the new net, and one that joins the reverse
        std::map<int, std::vector<Update>> byEdit;
        for (int o : crossed) {
            bool leaving = std::binary_search(inside.begin(), inside.end(), o);
            const std::vector<int>& path = leaving ? after : before;
            for (int other : model.options[o]) {
                std::vector<Time> sides(model.scenes, 0);
                for (const SideShift& side : s.edits[other].sides)
                    if (std::find(path.begin(), path.end(), side.net) != path.end())
                        sides[side.scene] += side.shift;
                std::vector<Update>& updates = byEdit[other];
                for (int c = 0; c < model.scenes; ++c) {
                    Time delta = leaving ? sides[c] - s.edits[other].delay[c] : s.edits[other].delay[c] - sides[c];
                    updates.push_back({c, model.subBegin[m], model.subEnd[m], delta});
                }
            }
        }

        // Gather the side shifts of other sinks' edits on them
        for (int n : changed) {
            for (auto [other, k] : sidesOn[n]) {
                int o = model.movableOf[s.edits[other].sink];
                if (o == m || contains(o, m) || std::binary_search(crossed.begin(), crossed.end(), o))
                    continue;
                const SideShift& side = s.edits[other].sides[k];
                Time delta = signOf[n] * side.shift;
                std::vector<Update>& updates = byEdit[other];
                updates.push_back({side.scene, model.subBegin[m], model.subEnd[m], delta});
                if (contains(m, o))
                    updates.push_back({side.scene, model.subBegin[o], model.subEnd[o], -delta});
            }
        }
        for (int n : before)
            signOf[n] = 0;
        for (int n : after)
            signOf[n] = 0;

        // Merge shifts of one range and scene
        for (auto& [other, updates] : byEdit) {
            std::sort(updates.begin(), updates.end(), [](const Update& a, const Update& b) {
                return std::tie(a.scene, a.begin, a.end) < std::tie(b.scene, b.begin, b.end);
            });
            std::vector<Update> merged;
            for (const Update& update : updates) {
                if (!merged.empty() && merged.back().scene == update.scene && merged.back().begin == update.begin &&
                    merged.back().end == update.end)
                    merged.back().delta += update.delta;
                else
                    merged.push_back(update);
            }
            merged.erase(std::remove_if(merged.begin(), merged.end(), [](const Update& u) { return u.delta == 0; }),
                         merged.end());
            if (merged.empty())
                continue;
            int index = static_cast<int>(model.interactions[e].size());
            model.interactions[e].push_back({other, std::move(merged)});
            model.reachedBy[other].push_back({e, index});
            int o = model.movableOf[s.edits[other].sink];
            partners[m].push_back(o);
            partners[o].push_back(m);
        }
    }
    for (auto& list : partners) {
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
    }
    model.partners = std::move(partners);
}

// Take the median own shift of one step over the usable edits, or over every
// edit when none is usable, so that the unit never depends on a single sink.
void measureSteps(const Snapshot& s, Model& model)
{
    int scenes = model.scenes;
    int movables = model.movableCount();
    model.stepUnit.assign(scenes, kTimeScale);
    for (int c = 0; c < scenes; ++c) {
        std::vector<Time> perStep;
        for (int pass = 0; pass < 2 && perStep.empty(); ++pass)
            for (int e = 0; e < static_cast<int>(s.edits.size()); ++e)
                if (pass == 1 || model.status[e] == EditStatus::Usable)
                    perStep.push_back(static_cast<Time>(
                        std::llround(static_cast<double>(s.edits[e].delay[c]) / s.edits[e].steps)));
        if (perStep.empty())
            continue;
        std::nth_element(perStep.begin(), perStep.begin() + perStep.size() / 2, perStep.end());
        Time median = perStep[perStep.size() / 2];
        model.stepUnit[c] = median > 0 ? median : 1;
    }

    model.perStepMin.assign(movables * scenes, 0.0);
    model.perStepMax.assign(movables * scenes, 0.0);
    model.ownMin.assign(movables * scenes, 0);
    model.ownMax.assign(movables * scenes, 0);
    for (int m = 0; m < movables; ++m) {
        for (int c = 0; c < scenes; ++c) {
            double lowest = 0, highest = 0;
            Time ownLow = 0, ownHigh = 0;
            for (int e : model.options[m]) {
                double perStep = static_cast<double>(s.edits[e].delay[c]) / s.edits[e].steps;
                if (perStep > 0) {
                    lowest = lowest == 0 ? perStep : std::min(lowest, perStep);
                    highest = std::max(highest, perStep);
                }
                ownLow = std::min(ownLow, s.edits[e].delay[c]);
                ownHigh = std::max(ownHigh, s.edits[e].delay[c]);
            }
            model.perStepMin[m * scenes + c] = lowest;
            model.perStepMax[m * scenes + c] = highest;
            model.ownMin[m * scenes + c] = ownLow;
            model.ownMax[m * scenes + c] = ownHigh;
        }
    }
}

bool registerEndpoint(EndpointKind kind)
{
    return kind == EndpointKind::Register || kind == EndpointKind::SramData ||
           kind == EndpointKind::SramAddress || kind == EndpointKind::SramControl;
}

void buildChecks(const Snapshot& s, const Reference& reference, Model& model)
{
    const Limits& limits = s.limits;
    int scenes = model.scenes;
    auto positionOf = [&](int sink) { return sink < 0 ? -1 : model.position[sink]; };

    std::vector<std::vector<int>> meanOf(s.clocks.size(), std::vector<int>(s.corners.size(), -1));
    for (int i = 0; i < static_cast<int>(s.means.size()); ++i)
        meanOf[s.means[i].clock][s.means[i].corner] = i;

    // Position of the mean register that a port budget follows, from the register at the path's inner end
    auto budgetPosition = [&](int inner, int scene) {
        if (inner < 0 || s.sinks[inner].clock < 0)
            return -1;
        int mean = meanOf[s.sinks[inner].clock][s.scenes[scene].corner];
        return mean < 0 ? -1 : positionOf(s.means[mean].sink);
    };

    // Build one endpoint check a scene and check type
    std::vector<int> order(s.arcs.size());
    for (std::size_t i = 0; i < order.size(); ++i)
        order[i] = static_cast<int>(i);
    std::sort(order.begin(), order.end(), [&](int a, int b) {
        const Arc& p = s.arcs[a];
        const Arc& q = s.arcs[b];
        if (p.endpoint != q.endpoint)
            return p.endpoint < q.endpoint;
        if (p.scene != q.scene)
            return p.scene < q.scene;
        if (p.hold != q.hold)
            return !p.hold;
        return a < b;
    });

    for (std::size_t i = 0; i < order.size();) {
        const Arc& first = s.arcs[order[i]];
        std::size_t j = i;
        Check check;
        check.kind = CheckKind::Endpoint;
        check.endpoint = first.endpoint;
        check.scene = first.scene;
        check.hold = first.hold;
        check.termBegin = static_cast<int>(model.terms.size());
        check.start = first.slack;
        int checkIndex = static_cast<int>(model.checks.size());
        const Endpoint& endpoint = s.endpoints[first.endpoint];
        for (; j < order.size(); ++j) {
            const Arc& arc = s.arcs[order[j]];
            if (arc.endpoint != first.endpoint || arc.scene != first.scene || arc.hold != first.hold)
                break;
            check.start = std::min(check.start, arc.slack);
            Term term;
            term.scene = arc.scene;
            term.base = arc.slack;
            term.check = checkIndex;
            term.arc = order[j];
            if (arc.hold) {
                term.x = positionOf(arc.launch);
                term.y = positionOf(endpoint.capture);
            } else {
                term.x = positionOf(endpoint.capture);
                term.y = positionOf(arc.launch);
            }
            model.terms.push_back(term);

            // A port path is held both with its budget fixed and with the budget following the mean register,
            // as the constraints time it, so a move of the mean never hides a loss nor counts as a gain
            bool fromPort = arc.launch < 0;
            bool toPort = endpoint.capture < 0;
            if (fromPort != toPort) {
                int budget = budgetPosition(fromPort ? endpoint.capture : arc.launch, arc.scene);
                if (budget >= 0) {
                    bool launchSide = fromPort;
                    if (arc.hold == launchSide)
                        term.x = budget;
                    else
                        term.y = budget;
                    model.terms.push_back(term);
                }
            }
        }
        check.termEnd = static_cast<int>(model.terms.size());

        auto floors = reference.floors.find(endpoint.pin);
        if (floors != reference.floors.end())
            check.floor = check.hold ? floors->second[check.scene].hold : floors->second[check.scene].setup;

        if (check.hold) {
            Time allowance = (s.pass == Pass::Tree && registerEndpoint(endpoint.kind))
                                 ? limits.holdStepAllowance
                                 : 0;
            Time withoutAllowance = std::min(limits.holdGuard, check.start);
            check.bound = withoutAllowance - allowance;
            if (allowance > 0)
                check.padBound = withoutAllowance;
            check.weight = 10;
        } else if (endpoint.target) {
            // A routed target that passes must keep passing, since the route pass's judge counts failing
            // endpoints; before routing the stock flow's repair still follows
            bool passing = s.pass == Pass::Route && check.start >= 0;
            check.bound = std::min(passing ? limits.setupGuard : limits.baselineWns, check.start);
            check.weight = s.scenes[check.scene].role == Role::Slow ? 1 : 0;
        } else {
            check.bound = std::min(limits.setupGuard, check.start);
            if (check.floor != kNoTime)
                check.bound = std::min(check.bound, check.floor);
        }
        model.checks.push_back(check);
        i = j;
    }

    // Bound the mean registers and port registers
    auto addLimit = [&](CheckKind kind, int scene, int sink, int mean, int x, int y, Time base, Time limit) {
        Check check;
        check.kind = kind;
        check.scene = scene;
        check.sink = sink;
        check.mean = mean;
        check.start = base;
        check.limit = limit;
        check.termBegin = static_cast<int>(model.terms.size());
        check.termEnd = check.termBegin + 1;
        Term term;
        term.scene = scene;
        term.x = x;
        term.y = y;
        term.base = base;
        term.check = static_cast<int>(model.checks.size());
        model.terms.push_back(term);
        model.checks.push_back(check);
    };
    for (int i = 0; i < static_cast<int>(s.means.size()); ++i)
        for (int c = 0; c < scenes; ++c)
            if (s.scenes[c].corner == s.means[i].corner)
                addLimit(CheckKind::MeanRegister, c, s.means[i].sink, i, positionOf(s.means[i].sink), -1, 0,
                         limits.meanShift);
    for (int p = 0; p < static_cast<int>(s.sinks.size()); ++p) {
        const Sink& sink = s.sinks[p];
        if (!sink.portRegister || sink.clock < 0)
            continue;
        for (int c = 0; c < scenes; ++c) {
            int mean = meanOf[sink.clock][s.scenes[c].corner];
            Time arrival = s.arrivalOf(p, c);
            if (mean < 0 || arrival == kNoTime || s.means[mean].sink == p)
                continue;
            Time offset = arrival - s.means[mean].arrival;
            Time limit = std::max(limits.portSkew, offset < 0 ? -offset : offset);
            addLimit(CheckKind::PortRegister, c, p, mean, positionOf(p), positionOf(s.means[mean].sink), offset,
                     limit);
        }
    }

    // Count each clock's registers for its mean
    int clocks = static_cast<int>(s.clocks.size());
    int sinkCount = model.sinkCount();
    model.registersBefore.assign(clocks, std::vector<int>(sinkCount + 1, 0));
    for (int k = 0; k < clocks; ++k) {
        std::vector<int>& before = model.registersBefore[k];
        for (int pos = 0; pos < sinkCount; ++pos) {
            const Sink& sink = s.sinks[model.sinkAt[pos]];
            before[pos + 1] = before[pos] + (sink.kind == SinkKind::Register && sink.clock == k ? 1 : 0);
        }
        if (before[sinkCount] == 0)
            continue;
        for (int c = 0; c < scenes; ++c)
            model.averages.push_back({k, c, before[sinkCount], limits.meanShift});
    }

    // Index terms by position
    model.byX.assign(scenes, {});
    model.byY.assign(scenes, {});
    model.byXOffset.assign(scenes, std::vector<int>(sinkCount + 1, 0));
    model.byYOffset.assign(scenes, std::vector<int>(sinkCount + 1, 0));
    auto index = [&](bool useX, std::vector<std::vector<int>>& lists, std::vector<std::vector<int>>& offsets) {
        for (int t = 0; t < static_cast<int>(model.terms.size()); ++t) {
            const Term& term = model.terms[t];
            int pos = useX ? term.x : term.y;
            if (pos >= 0)
                ++offsets[term.scene][pos + 1];
        }
        for (int c = 0; c < scenes; ++c) {
            for (int pos = 0; pos < sinkCount; ++pos)
                offsets[c][pos + 1] += offsets[c][pos];
            lists[c].assign(offsets[c][sinkCount], 0);
        }
        std::vector<std::vector<int>> fill(scenes);
        for (int c = 0; c < scenes; ++c)
            fill[c].assign(offsets[c].begin(), offsets[c].end() - 1);
        for (int t = 0; t < static_cast<int>(model.terms.size()); ++t) {
            const Term& term = model.terms[t];
            int pos = useX ? term.x : term.y;
            if (pos >= 0)
                lists[term.scene][fill[term.scene][pos]++] = t;
        }
    };
    index(true, model.byX, model.byXOffset);
    index(false, model.byY, model.byYOffset);
}

}  // namespace

std::vector<int> Model::chainOfNode(int node) const
{
    return node == 0 ? std::vector<int>() : chain[node - 1];
}

std::vector<char> excludedEdits(const Snapshot& snapshot, const std::vector<std::string>& names,
                                std::vector<int>& counts)
{
    std::unordered_map<std::string, int> indexOf;
    for (int i = 0; i < static_cast<int>(names.size()); ++i)
        indexOf.emplace(names[i], i);
    counts.assign(names.size(), 0);
    std::vector<char> excluded(snapshot.edits.size(), 0);
    std::vector<int> seen(names.size(), -1);
    for (int e = 0; e < static_cast<int>(snapshot.edits.size()); ++e) {
        for (const ChangeRecord& record : snapshot.edits[e].records) {
            for (std::size_t i = 1; i < record.fields.size(); ++i) {
                auto found = indexOf.find(record.fields[i]);
                if (found == indexOf.end())
                    continue;
                excluded[e] = 1;
                if (seen[found->second] != e) {
                    seen[found->second] = e;
                    ++counts[found->second];
                }
            }
        }
    }
    return excluded;
}

Model buildModel(const Snapshot& snapshot, const Reference& reference, int maxSteps,
                 const std::vector<char>& excluded)
{
    Model model;
    model.snapshot = &snapshot;
    model.scenes = static_cast<int>(snapshot.scenes.size());
    model.maxSteps = maxSteps;
    std::vector<NetRange> ranges;
    for (const Net& net : snapshot.nets)
        ranges.push_back(netRange(snapshot.limits, net));
    orderTree(snapshot, model);
    chooseOptions(snapshot, model, excluded, ranges);
    buildLoadRows(snapshot, model, ranges);
    findInteractions(snapshot, model);
    measureSteps(snapshot, model);
    buildChecks(snapshot, reference, model);
    return model;
}

}  // namespace qskew
