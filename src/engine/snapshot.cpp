// Snapshot and reference reader
#include "snapshot.hpp"

#include <algorithm>
#include <array>
#include <unordered_set>

namespace qskew {

namespace {

using Fields = std::vector<std::string_view>;

const std::array<const char*, 10> kLimitKeys = {
    "hold_guard", "setup_guard", "baseline_wns", "area_budget", "max_clock_slew",
    "max_clock_cap", "port_skew", "mean_shift", "hold_step_allowance", "hold_pad_area"};

bool isHex(std::string_view text)
{
    return std::all_of(text.begin(), text.end(), [](char c) {
        return (c >= '0' && c <= '9') || (c >= 'a' && c <= 'f') || (c >= 'A' && c <= 'F');
    });
}

class SnapshotReader {
public:
    SnapshotReader(const std::string& path) : in_(path, readFile(path)) { snapshot_.path = path; }

    Snapshot run();

private:
    void expectFields(std::size_t count)
    {
        if (in_.fields().size() != count)
            in_.fail(std::string(in_.fields()[0]) + " record needs " + std::to_string(count - 1) +
                     " fields, found " + std::to_string(in_.fields().size() - 1));
    }

    long long identifier(std::string_view text)
    {
        long long value;
        if (!parseInteger(text, value) || value < 0)
            in_.fail("bad identifier '" + std::string(text) + "'");
        return value;
    }

    Time time(std::string_view text)
    {
        Time value;
        if (!parseTime(text, value))
            in_.fail("bad time '" + std::string(text) + "'");
        return value;
    }

    double decimal(std::string_view text, int maxDecimals)
    {
        double value;
        if (!parseDecimal(text, maxDecimals, value))
            in_.fail("bad number '" + std::string(text) + "'");
        return value;
    }

    int flag(std::string_view text)
    {
        if (text == "0")
            return 0;
        if (text == "1")
            return 1;
        in_.fail("expected 0 or 1, found '" + std::string(text) + "'");
    }

    int lookup(const std::unordered_map<long long, int>& table, std::string_view text, const char* what)
    {
        auto found = table.find(identifier(text));
        if (found == table.end())
            in_.fail(std::string("undeclared ") + what + " " + std::string(text));
        return found->second;
    }

    int lookupName(const std::unordered_map<std::string, int>& table, std::string_view text, const char* what)
    {
        auto found = table.find(std::string(text));
        if (found == table.end())
            in_.fail(std::string("undeclared ") + what + " " + std::string(text));
        return found->second;
    }

    template <typename Map>
    int declare(Map& table, const typename Map::key_type& key, int index, const char* what,
                std::string_view text)
    {
        if (!table.emplace(key, index).second)
            in_.fail(std::string("duplicate ") + what + " " + std::string(text));
        return index;
    }

    void header(const Fields& f);
    void units(const Fields& f);
    void scene(const Fields& f);
    void limits(const Fields& f);
    void clock(const Fields& f);
    void net(const Fields& f);
    void sink(const Fields& f);
    void movable(const Fields& f);
    void arrival(const Fields& f);
    void edit(const Fields& f);
    void delay(const Fields& f);
    void side(const Fields& f);
    void load(const Fields& f);
    void added(const Fields& f);
    void endpoint(const Fields& f);
    void arc(const Fields& f);
    void mean(const Fields& f);
    void keepout(const Fields& f);
    void finish();

    std::vector<ChangeRecord> changeRecords(std::string_view text);

    struct Pending {
        int owner;
        int scene;
        Time value;
        int line;
    };

    LineReader in_;
    Snapshot snapshot_;
    int record_ = 0;
    std::unordered_map<std::string, int> sceneByName_, clockByName_, cornerByName_, netByName_;
    std::unordered_map<std::string, int> sinkByPin_, endpointByPin_, limitSeen_;
    std::unordered_map<long long, int> netById_, sinkById_, editById_, endpointById_;
    std::vector<Pending> arrivals_, delays_;
    std::vector<std::pair<std::uint64_t, int>> arcKeys_, sideKeys_, addedKeys_;
    std::unordered_set<std::uint64_t> meanKeys_;
    std::unordered_set<std::string> nodePins_;
    int coreCount_ = 0;
    int lastLine_ = 0;
};

Snapshot SnapshotReader::run()
{
    while (in_.next()) {
        const Fields& f = in_.fields();
        std::string_view kind = f[0];
        ++record_;
        lastLine_ = in_.line();

        if (record_ == 1) {
            if (kind != "qskew-snapshot")
                in_.fail("first record must be qskew-snapshot");
            header(f);
            continue;
        }
        if (record_ == 2) {
            if (kind != "units")
                in_.fail("second record must be units");
            units(f);
            continue;
        }

        if (kind == "scene")
            scene(f);
        else if (kind == "limits")
            limits(f);
        else if (kind == "clock")
            clock(f);
        else if (kind == "net")
            net(f);
        else if (kind == "sink")
            sink(f);
        else if (kind == "movable")
            movable(f);
        else if (kind == "arrival")
            arrival(f);
        else if (kind == "edit")
            edit(f);
        else if (kind == "delay")
            delay(f);
        else if (kind == "side")
            side(f);
        else if (kind == "load")
            load(f);
        else if (kind == "added")
            added(f);
        else if (kind == "endpoint")
            endpoint(f);
        else if (kind == "arc")
            arc(f);
        else if (kind == "mean")
            mean(f);
        else if (kind == "keepout")
            keepout(f);
        else
            in_.fail("unknown record '" + std::string(kind) + "'");
    }
    if (record_ < 2)
        throw InputError(in_.path(), lastLine_, "missing qskew-snapshot header or units record");
    finish();
    return std::move(snapshot_);
}

void SnapshotReader::header(const Fields& f)
{
    expectFields(5);
    long long version;
    if (!parseInteger(f[1], version) || version != 1)
        in_.fail("unsupported snapshot version '" + std::string(f[1]) + "'");
    snapshot_.block = std::string(f[2]);
    if (f[3].size() != 32 || !isHex(f[3]))
        in_.fail("checksum must be 32 hex digits");
    snapshot_.checksum = std::string(f[3]);
    if (f[4] == "tree")
        snapshot_.pass = Pass::Tree;
    else if (f[4] == "route")
        snapshot_.pass = Pass::Route;
    else
        in_.fail("pass must be tree or route");
}

void SnapshotReader::units(const Fields& f)
{
    if (f.size() != 4 || f[1] != "ps" || f[2] != "um" || f[3] != "fF")
        in_.fail("units record must read 'units ps um fF'");
}

void SnapshotReader::scene(const Fields& f)
{
    expectFields(7);
    Scene scene;
    scene.name = std::string(f[1]);
    scene.mode = std::string(f[2]);
    std::string corner(f[3]);
    auto found = cornerByName_.find(corner);
    if (found == cornerByName_.end()) {
        found = cornerByName_.emplace(corner, static_cast<int>(snapshot_.corners.size())).first;
        snapshot_.corners.push_back(corner);
    }
    scene.corner = found->second;
    if (f[4] == "slow")
        scene.role = Role::Slow;
    else if (f[4] == "typical")
        scene.role = Role::Typical;
    else if (f[4] == "fast")
        scene.role = Role::Fast;
    else
        in_.fail("scene role must be slow, typical or fast");
    scene.lateDerate = decimal(f[5], 6);
    scene.earlyDerate = decimal(f[6], 6);
    if (scene.lateDerate <= 0 || scene.earlyDerate <= 0)
        in_.fail("derates must be positive");
    declare(sceneByName_, scene.name, static_cast<int>(snapshot_.scenes.size()), "scene", f[1]);
    snapshot_.scenes.push_back(scene);
}

void SnapshotReader::limits(const Fields& f)
{
    expectFields(3);
    std::string key(f[1]);
    auto known = std::find(kLimitKeys.begin(), kLimitKeys.end(), key);
    if (known == kLimitKeys.end())
        in_.fail("unknown limits key '" + key + "'");
    declare(limitSeen_, key, in_.line(), "limits key", f[1]);

    Limits& limits = snapshot_.limits;
    bool negative = false;
    if (key == "hold_guard")
        limits.holdGuard = time(f[2]);
    else if (key == "setup_guard")
        limits.setupGuard = time(f[2]);
    else if (key == "baseline_wns")
        limits.baselineWns = time(f[2]);
    else if (key == "area_budget")
        negative = (limits.areaBudget = decimal(f[2], 6)) < 0;
    else if (key == "max_clock_slew")
        negative = (limits.maxClockSlew = time(f[2])) < 0;
    else if (key == "max_clock_cap")
        negative = (limits.maxClockCap = decimal(f[2], 6)) < 0;
    else if (key == "port_skew")
        negative = (limits.portSkew = time(f[2])) < 0;
    else if (key == "mean_shift")
        negative = (limits.meanShift = time(f[2])) < 0;
    else if (key == "hold_step_allowance")
        negative = (limits.holdStepAllowance = time(f[2])) < 0;
    else
        negative = (limits.holdPadArea = decimal(f[2], 6)) < 0;
    if (negative)
        in_.fail("limits " + key + " must not be negative");
}

void SnapshotReader::clock(const Fields& f)
{
    expectFields(3);
    Clock clock;
    clock.name = std::string(f[1]);
    clock.period = time(f[2]);
    if (clock.period <= 0)
        in_.fail("clock period must be positive");
    declare(clockByName_, clock.name, static_cast<int>(snapshot_.clocks.size()), "clock", f[1]);
    snapshot_.clocks.push_back(clock);
}

void SnapshotReader::net(const Fields& f)
{
    expectFields(7);
    Net net;
    net.id = identifier(f[1]);
    net.name = std::string(f[2]);
    static const std::pair<const char*, DriverKind> kinds[] = {
        {"port", DriverKind::Port},       {"buffer", DriverKind::Buffer},
        {"inverter", DriverKind::Inverter}, {"gate", DriverKind::Gate},
        {"mux", DriverKind::Mux},         {"divider", DriverKind::Divider},
        {"other", DriverKind::Other}};
    bool known = false;
    for (const auto& [name, kind] : kinds)
        if (f[3] == name) {
            net.driverKind = kind;
            known = true;
        }
    if (!known)
        in_.fail("unknown driver kind '" + std::string(f[3]) + "'");
    net.driver = std::string(f[4]);
    net.parent = f[5] == "-" ? -1 : lookup(netById_, f[5], "net");
    if (f[6] != "-") {
        for (const std::string& flag : split(f[6], ',')) {
            if (flag == "dont_touch")
                net.dontTouch = true;
            else if (flag == "fixed")
                net.fixed = true;
            else
                in_.fail("unknown net flag '" + flag + "'");
        }
    }
    net.line = in_.line();
    int index = static_cast<int>(snapshot_.nets.size());
    declare(netById_, net.id, index, "net", f[1]);
    declare(netByName_, net.name, index, "net name", f[2]);
    snapshot_.nets.push_back(net);
}

void SnapshotReader::sink(const Fields& f)
{
    expectFields(7);
    Sink sink;
    sink.id = identifier(f[1]);
    sink.pin = std::string(f[2]);
    if (f[3] == "register")
        sink.kind = SinkKind::Register;
    else if (f[3] == "sram")
        sink.kind = SinkKind::Sram;
    else if (f[3] == "gate")
        sink.kind = SinkKind::Gate;
    else if (f[3] == "divider")
        sink.kind = SinkKind::Divider;
    else if (f[3] == "node")
        sink.kind = SinkKind::Node;
    else
        in_.fail("unknown sink kind '" + std::string(f[3]) + "'");
    sink.net = lookup(netById_, f[4], "net");
    sink.clock = f[5] == "-" ? -1 : lookupName(clockByName_, f[5], "clock");
    sink.portRegister = flag(f[6]) == 1;
    if (sink.kind == SinkKind::Node && sink.portRegister)
        in_.fail("a node sink is never a port register");
    sink.line = in_.line();
    int index = static_cast<int>(snapshot_.sinks.size());
    declare(sinkById_, sink.id, index, "sink", f[1]);

    // A node shares its pin with the gate or divider whose output it is, and with nothing else
    auto found = sinkByPin_.find(sink.pin);
    if (found == sinkByPin_.end()) {
        sinkByPin_.emplace(sink.pin, index);
    } else {
        const Sink& other = snapshot_.sinks[found->second];
        auto gateLike = [](SinkKind kind) { return kind == SinkKind::Gate || kind == SinkKind::Divider; };
        bool pair = (sink.kind == SinkKind::Node) != (other.kind == SinkKind::Node) &&
                    gateLike(sink.kind == SinkKind::Node ? other.kind : sink.kind) && other.net == sink.net;
        if (!pair || nodePins_.count(sink.pin))
            in_.fail("duplicate sink pin " + std::string(f[2]) +
                     " (only a node may share the pin of one gate or divider sink on the same net)");
        nodePins_.insert(sink.pin);
        if (sink.kind != SinkKind::Node)
            found->second = index;
    }
    snapshot_.sinks.push_back(sink);
}

void SnapshotReader::movable(const Fields& f)
{
    expectFields(3);
    Sink& sink = snapshot_.sinks[lookup(sinkById_, f[1], "sink")];
    if (sink.kind != SinkKind::Sram && sink.kind != SinkKind::Gate && sink.kind != SinkKind::Node)
        in_.fail("only SRAM, clock-gate and node sinks can be movable");
    if (sink.movable)
        in_.fail("duplicate movable " + std::string(f[1]));
    if (f[2] == "fixed" && sink.kind == SinkKind::Node)
        in_.fail("a node's movable flags must be -");
    if (f[2] == "fixed")
        sink.fixedPlacement = true;
    else if (f[2] != "-")
        in_.fail("movable flags must be - or fixed");
    sink.movable = true;
}

void SnapshotReader::arrival(const Fields& f)
{
    expectFields(4);
    int sink = lookup(sinkById_, f[1], "sink");
    if (snapshot_.sinks[sink].kind == SinkKind::Node)
        in_.fail("a node sink has no arrival");
    int scene = lookupName(sceneByName_, f[2], "scene");
    arrivals_.push_back({sink, scene, time(f[3]), in_.line()});
}

std::vector<ChangeRecord> SnapshotReader::changeRecords(std::string_view text)
{
    std::vector<ChangeRecord> records;
    for (const std::string& part : split(text, ';')) {
        ChangeRecord record;
        record.fields = split(part, ':');
        const std::string& kind = record.fields[0];
        std::size_t expected = kind == "insert"   ? 8
                               : kind == "remove" ? 5
                               : kind == "resize" ? 4
                               : kind == "move"   ? 4
                                                  : 0;
        if (expected == 0)
            in_.fail("unknown change record '" + kind + "' in edit arguments");
        if (record.fields.size() != expected)
            in_.fail(kind + " in edit arguments needs " + std::to_string(expected - 1) + " fields");
        for (const std::string& field : record.fields)
            if (field.empty())
                in_.fail("empty field in edit arguments");
        if (kind == "insert") {
            double coordinate;
            if (!parseDecimal(record.fields[6], 4, coordinate) ||
                !parseDecimal(record.fields[7], 4, coordinate))
                in_.fail("bad insert location in edit arguments");
        }
        records.push_back(std::move(record));
    }
    return records;
}

void SnapshotReader::edit(const Fields& f)
{
    expectFields(9);
    Edit edit;
    edit.id = identifier(f[1]);
    edit.sink = lookup(sinkById_, f[2], "sink");
    long long steps;
    if (!parseInteger(f[3], steps) || steps == 0 || steps < -1000 || steps > 1000)
        in_.fail("edit steps must be a nonzero integer");
    edit.steps = static_cast<int>(steps);
    edit.kind = std::string(f[4]);
    if (edit.kind != "insert" && edit.kind != "remove" && edit.kind != "resize" && edit.kind != "move")
        in_.fail("unknown edit kind '" + edit.kind + "'");
    edit.area = decimal(f[5], 6);
    edit.slew = time(f[6]);
    edit.cap = decimal(f[7], 6);
    edit.records = changeRecords(f[8]);
    const Sink& sink = snapshot_.sinks[edit.sink];
    if (sink.kind == SinkKind::Node) {
        std::size_t slash = sink.pin.rfind('/');
        std::string driver = slash == std::string::npos ? std::string() : sink.pin.substr(0, slash);
        if (edit.kind != "resize" || edit.records.size() != 1 || edit.records[0].fields[0] != "resize" ||
            edit.records[0].fields[1] != driver)
            in_.fail("an edit of a node must be one resize of its driver " + driver);
    }
    edit.line = in_.line();
    declare(editById_, edit.id, static_cast<int>(snapshot_.edits.size()), "edit", f[1]);
    snapshot_.edits.push_back(std::move(edit));
}

void SnapshotReader::delay(const Fields& f)
{
    expectFields(4);
    int edit = lookup(editById_, f[1], "edit");
    int scene = lookupName(sceneByName_, f[2], "scene");
    delays_.push_back({edit, scene, time(f[3]), in_.line()});
}

void SnapshotReader::side(const Fields& f)
{
    expectFields(5);
    int edit = lookup(editById_, f[1], "edit");
    int net = lookup(netById_, f[2], "net");
    const Sink& owner = snapshot_.sinks[snapshot_.edits[edit].sink];
    if (owner.kind == SinkKind::Node && net != owner.net)
        in_.fail("a side shift of a node's resize names only the net above the node, " +
                 snapshot_.nets[owner.net].name);
    int scene = lookupName(sceneByName_, f[3], "scene");
    Time shift = time(f[4]);
    snapshot_.edits[edit].sides.push_back({net, scene, shift});
    std::uint64_t key = (static_cast<std::uint64_t>(edit) << 40) ^
                        (static_cast<std::uint64_t>(net) << 12) ^ static_cast<std::uint64_t>(scene);
    sideKeys_.emplace_back(key, in_.line());
}

void SnapshotReader::load(const Fields& f)
{
    expectFields(5);
    Net& net = snapshot_.nets[lookup(netById_, f[1], "net")];
    if (net.loaded)
        in_.fail("duplicate load for net " + std::string(f[1]));
    net.load = decimal(f[2], 6);
    net.slew = time(f[3]);
    net.slewPerFF = decimal(f[4], 6);
    if (net.load < 0 || net.slew < 0)
        in_.fail("net load and slew must not be negative");
    net.loaded = true;
}

void SnapshotReader::added(const Fields& f)
{
    expectFields(4);
    int edit = lookup(editById_, f[1], "edit");
    AddedLoad added;
    added.net = lookup(netById_, f[2], "net");
    const Sink& owner = snapshot_.sinks[snapshot_.edits[edit].sink];
    if (owner.kind == SinkKind::Node && added.net != owner.net)
        in_.fail("an added load of a node's resize names only the net above the node, " +
                 snapshot_.nets[owner.net].name);
    added.load = decimal(f[3], 6);
    added.line = in_.line();
    snapshot_.edits[edit].added.push_back(added);
    addedKeys_.emplace_back((static_cast<std::uint64_t>(edit) << 32) ^ static_cast<std::uint64_t>(added.net),
                            in_.line());
}

void SnapshotReader::endpoint(const Fields& f)
{
    expectFields(6);
    Endpoint endpoint;
    endpoint.id = identifier(f[1]);
    endpoint.pin = std::string(f[2]);
    static const std::pair<const char*, EndpointKind> kinds[] = {
        {"sram_data", EndpointKind::SramData},     {"sram_address", EndpointKind::SramAddress},
        {"sram_control", EndpointKind::SramControl}, {"gate_enable", EndpointKind::GateEnable},
        {"register", EndpointKind::Register},      {"output", EndpointKind::Output},
        {"other", EndpointKind::Other}};
    bool known = false;
    for (const auto& [name, kind] : kinds)
        if (f[3] == name) {
            endpoint.kind = kind;
            known = true;
        }
    if (!known)
        in_.fail("unknown endpoint kind '" + std::string(f[3]) + "'");
    bool output = endpoint.kind == EndpointKind::Output;
    if (f[4] == "-") {
        if (!output)
            in_.fail("only an output endpoint may have no capture sink");
    } else {
        if (output)
            in_.fail("an output endpoint has no capture sink");
        endpoint.capture = lookup(sinkById_, f[4], "sink");
        if (snapshot_.sinks[endpoint.capture].kind == SinkKind::Node)
            in_.fail("a node sink captures no endpoint");
    }
    endpoint.target = flag(f[5]) == 1;
    bool targetKind = endpoint.kind == EndpointKind::SramData || endpoint.kind == EndpointKind::SramAddress ||
                      endpoint.kind == EndpointKind::SramControl || endpoint.kind == EndpointKind::GateEnable;
    if (endpoint.target != targetKind)
        in_.fail("TARGET must be 1 exactly for the SRAM and clock-gate endpoint kinds");
    endpoint.line = in_.line();
    int index = static_cast<int>(snapshot_.endpoints.size());
    declare(endpointById_, endpoint.id, index, "endpoint", f[1]);
    declare(endpointByPin_, endpoint.pin, index, "endpoint pin", f[2]);
    snapshot_.endpoints.push_back(endpoint);
}

void SnapshotReader::arc(const Fields& f)
{
    expectFields(8);
    Arc arc;
    arc.scene = lookupName(sceneByName_, f[1], "scene");
    if (f[2] == "setup")
        arc.hold = false;
    else if (f[2] == "hold")
        arc.hold = true;
    else
        in_.fail("arc check must be setup or hold");
    arc.launch = f[3] == "port" ? -1 : lookup(sinkById_, f[3], "sink");
    if (arc.launch >= 0 && snapshot_.sinks[arc.launch].kind == SinkKind::Node)
        in_.fail("a node sink launches no arc");
    arc.endpoint = lookup(endpointById_, f[4], "endpoint");
    arc.slack = time(f[5]);
    arc.start = std::string(f[6]);
    arc.end = std::string(f[7]);
    arc.line = in_.line();
    std::uint64_t key = (static_cast<std::uint64_t>(arc.endpoint) << 34) ^
                        (static_cast<std::uint64_t>(arc.launch + 1) << 9) ^
                        (static_cast<std::uint64_t>(arc.scene) << 1) ^ (arc.hold ? 1u : 0u);
    arcKeys_.emplace_back(key, arc.line);
    snapshot_.arcs.push_back(std::move(arc));
}

void SnapshotReader::mean(const Fields& f)
{
    expectFields(5);
    Mean mean;
    mean.clock = lookupName(clockByName_, f[1], "clock");
    mean.corner = lookupName(cornerByName_, f[2], "corner");
    mean.sink = lookup(sinkById_, f[3], "sink");
    if (snapshot_.sinks[mean.sink].kind != SinkKind::Register)
        in_.fail("mean sink must be a register");
    mean.arrival = time(f[4]);
    if (!meanKeys_.insert((static_cast<std::uint64_t>(mean.clock) << 32) | mean.corner).second)
        in_.fail("duplicate mean for clock " + std::string(f[1]) + " corner " + std::string(f[2]));
    snapshot_.means.push_back(mean);
}

void SnapshotReader::keepout(const Fields& f)
{
    expectFields(6);
    Keepout keepout;
    keepout.kind = std::string(f[1]);
    if (keepout.kind != "core" && keepout.kind != "macro" && keepout.kind != "blockage")
        in_.fail("keepout kind must be core, macro or blockage");
    keepout.x1 = decimal(f[2], 4);
    keepout.y1 = decimal(f[3], 4);
    keepout.x2 = decimal(f[4], 4);
    keepout.y2 = decimal(f[5], 4);
    if (keepout.x2 < keepout.x1 || keepout.y2 < keepout.y1)
        in_.fail("keepout corners out of order");
    if (keepout.kind == "core" && ++coreCount_ > 1)
        in_.fail("more than one core keepout");
    snapshot_.keepouts.push_back(keepout);
}

void SnapshotReader::finish()
{
    const std::string& path = in_.path();
    Snapshot& s = snapshot_;
    std::size_t sceneCount = s.scenes.size();

    // Check completeness
    if (sceneCount == 0)
        throw InputError(path, lastLine_, "no scene records");
    for (const char* key : kLimitKeys)
        if (!limitSeen_.count(key))
            throw InputError(path, lastLine_, std::string("missing limits key ") + key);
    if (coreCount_ != 1)
        throw InputError(path, lastLine_, "exactly one core keepout is required");

    // Reject duplicate arcs and side shifts
    auto firstDuplicate = [](std::vector<std::pair<std::uint64_t, int>>& keys) {
        std::sort(keys.begin(), keys.end());
        int line = 0;
        for (std::size_t i = 1; i < keys.size(); ++i)
            if (keys[i].first == keys[i - 1].first && (line == 0 || keys[i].second < line))
                line = keys[i].second;
        return line;
    };
    if (int line = firstDuplicate(arcKeys_))
        throw InputError(path, line, "duplicate arc for this scene, check, launch and endpoint");
    if (int line = firstDuplicate(sideKeys_))
        throw InputError(path, line, "duplicate side shift for this edit, net and scene");
    if (int line = firstDuplicate(addedKeys_))
        throw InputError(path, line, "duplicate added load for this edit and net");

    // Refuse an added load on a net without a load record
    const AddedLoad* unloaded = nullptr;
    for (const Edit& edit : s.edits)
        for (const AddedLoad& added : edit.added)
            if (!s.nets[added.net].loaded && (!unloaded || added.line < unloaded->line))
                unloaded = &added;
    if (unloaded)
        throw InputError(path, unloaded->line,
                         "added load on net " + s.nets[unloaded->net].name + ", which has no load record");

    // Gather arrivals
    s.arrival.assign(s.sinks.size() * sceneCount, kNoTime);
    for (const Pending& entry : arrivals_) {
        Time& slot = s.arrival[entry.owner * sceneCount + entry.scene];
        if (slot != kNoTime)
            throw InputError(path, entry.line, "duplicate arrival for this sink and scene");
        slot = entry.value;
    }

    // Gather edit delays
    for (Edit& edit : s.edits)
        edit.delay.assign(sceneCount, kNoTime);
    for (const Pending& entry : delays_) {
        Time& slot = s.edits[entry.owner].delay[entry.scene];
        if (slot != kNoTime)
            throw InputError(path, entry.line, "duplicate delay for this edit and scene");
        slot = entry.value;
    }
    for (const Edit& edit : s.edits) {
        if (!s.sinks[edit.sink].movable)
            throw InputError(path, edit.line, "edit for a sink that is not movable");
        for (std::size_t c = 0; c < sceneCount; ++c)
            if (edit.delay[c] == kNoTime)
                throw InputError(path, edit.line, "edit has no delay in scene " + s.scenes[c].name);
    }

    // Refuse names created or removed by edits of two sinks
    std::unordered_map<std::string, int> owner;
    for (const Edit& edit : s.edits) {
        for (const ChangeRecord& record : edit.records) {
            std::vector<std::string> names;
            if (record.fields[0] == "insert")
                names = {"instance " + record.fields[1], "net " + record.fields[5]};
            else if (record.fields[0] == "remove")
                names = {"instance " + record.fields[1]};
            for (const std::string& name : names) {
                auto [it, inserted] = owner.emplace(name, edit.sink);
                if (!inserted && it->second != edit.sink)
                    throw InputError(path, edit.line,
                                     "edits of two sinks both create or remove " + name);
            }
        }
    }
}

}  // namespace

Snapshot readSnapshot(const std::string& path)
{
    SnapshotReader reader(path);
    return reader.run();
}

Reference readReference(const std::string& path, const Snapshot& snapshot)
{
    LineReader in(path, readFile(path));
    Reference reference;
    reference.path = path;

    std::unordered_map<std::string, int> sceneByName;
    for (std::size_t c = 0; c < snapshot.scenes.size(); ++c)
        sceneByName.emplace(snapshot.scenes[c].name, static_cast<int>(c));

    auto optionalTime = [&](std::string_view text) {
        if (text == "-")
            return kNoTime;
        Time value;
        if (!parseTime(text, value))
            in.fail("bad time '" + std::string(text) + "'");
        return value;
    };

    int records = 0;
    while (in.next()) {
        const auto& f = in.fields();
        ++records;
        if (records == 1) {
            if (f[0] != "qskew-reference")
                in.fail("first record must be qskew-reference");
            if (f.size() != 4)
                in.fail("qskew-reference record needs 3 fields");
            long long version;
            if (!parseInteger(f[1], version) || version != 1)
                in.fail("unsupported reference version '" + std::string(f[1]) + "'");
            reference.block = std::string(f[2]);
            if (f[3] == "tree")
                reference.pass = Pass::Tree;
            else if (f[3] == "route")
                reference.pass = Pass::Route;
            else
                in.fail("pass must be tree or route");
            if (reference.block != snapshot.block)
                in.fail("reference is for block " + reference.block + ", snapshot for " + snapshot.block);
            if (reference.pass != snapshot.pass)
                in.fail(std::string("reference is for the ") + passName(reference.pass) +
                        " pass, snapshot for the " + passName(snapshot.pass) + " pass");
            continue;
        }
        if (f[0] != "floor")
            in.fail("unknown record '" + std::string(f[0]) + "'");
        if (f.size() != 5)
            in.fail("floor record needs 4 fields");
        auto scene = sceneByName.find(std::string(f[2]));
        if (scene == sceneByName.end())
            in.fail("undeclared scene " + std::string(f[2]));
        auto& floors = reference.floors[std::string(f[1])];
        if (floors.empty())
            floors.resize(snapshot.scenes.size());
        Floor& floor = floors[scene->second];
        if (floor.setup != kNoTime || floor.hold != kNoTime)
            in.fail("duplicate floor for this pin and scene");
        floor.setup = optionalTime(f[3]);
        floor.hold = optionalTime(f[4]);
        if (floor.setup == kNoTime && floor.hold == kNoTime)
            in.fail("floor with neither setup nor hold");
    }
    if (records == 0)
        throw InputError(path, in.line(), "missing qskew-reference header");
    return reference;
}

std::vector<std::string> readExclusions(const std::string& path, const Snapshot& snapshot)
{
    LineReader in(path, readFile(path));
    std::vector<std::string> names;
    std::unordered_set<std::string> seen;
    int records = 0;
    while (in.next()) {
        const auto& f = in.fields();
        ++records;
        if (records == 1) {
            if (f[0] != "qskew-exclude")
                in.fail("first record must be qskew-exclude");
            if (f.size() != 3)
                in.fail("qskew-exclude record needs 2 fields");
            long long version;
            if (!parseInteger(f[1], version) || version != 1)
                in.fail("unsupported exclusion version '" + std::string(f[1]) + "'");
            if (f[2] != snapshot.block)
                in.fail("exclusions are for block " + std::string(f[2]) + ", snapshot for " + snapshot.block);
            continue;
        }
        if (f[0] != "exclude")
            in.fail("unknown record '" + std::string(f[0]) + "'");
        if (f.size() < 3)
            in.fail("exclude record needs a name and a reason");
        std::string name(f[1]);
        if (seen.insert(name).second)
            names.push_back(name);
    }
    if (records == 0)
        throw InputError(path, in.line(), "missing qskew-exclude header");
    return names;
}

const char* passName(Pass pass)
{
    return pass == Pass::Tree ? "tree" : "route";
}

}  // namespace qskew
