// Snapshot and reference
#pragma once

#include <limits>
#include <string>
#include <unordered_map>
#include <vector>

#include "text.hpp"

namespace qskew {

constexpr Time kNoTime = std::numeric_limits<Time>::min();

enum class Pass { Tree, Route };
enum class Role { Slow, Typical, Fast };
enum class DriverKind { Port, Buffer, Inverter, Gate, Mux, Divider, Other };
enum class SinkKind { Register, Sram, Gate, Divider, Node };
enum class EndpointKind { SramData, SramAddress, SramControl, GateEnable, Register, Output, Other };

struct Scene {
    std::string name;
    std::string mode;
    int corner = 0;
    Role role = Role::Typical;
    double lateDerate = 1.0;
    double earlyDerate = 1.0;
};

struct Clock {
    std::string name;
    Time period = 0;
};

struct Net {
    long long id = 0;
    std::string name;
    DriverKind driverKind = DriverKind::Other;
    std::string driver;
    int parent = -1;
    bool dontTouch = false;
    bool fixed = false;
    int line = 0;

    // Present load at the typical scene, from the net's load record
    bool loaded = false;
    double load = 0.0;
    Time slew = 0;
    double slewPerFF = 0.0;
};

struct Sink {
    long long id = 0;
    std::string pin;
    SinkKind kind = SinkKind::Register;
    int net = -1;
    int clock = -1;
    bool portRegister = false;
    bool movable = false;
    bool fixedPlacement = false;
    int line = 0;
};

struct ChangeRecord {
    std::vector<std::string> fields;
};

struct SideShift {
    int net = -1;
    int scene = -1;
    Time shift = 0;
};

struct AddedLoad {
    int net = -1;
    double load = 0.0;
    int line = 0;
};

struct Edit {
    long long id = 0;
    int sink = -1;
    int steps = 0;
    std::string kind;
    double area = 0.0;
    Time slew = 0;
    double cap = 0.0;
    std::vector<ChangeRecord> records;
    std::vector<Time> delay;
    std::vector<SideShift> sides;
    std::vector<AddedLoad> added;
    int line = 0;
};

struct Endpoint {
    long long id = 0;
    std::string pin;
    EndpointKind kind = EndpointKind::Other;
    int capture = -1;
    bool target = false;
    int line = 0;
};

struct Arc {
    int scene = -1;
    bool hold = false;
    int launch = -1;
    int endpoint = -1;
    Time slack = 0;
    std::string start;
    std::string end;
    int line = 0;
};

struct Mean {
    int clock = -1;
    int corner = -1;
    int sink = -1;
    Time arrival = 0;
};

struct Keepout {
    std::string kind;
    double x1 = 0, y1 = 0, x2 = 0, y2 = 0;
};

struct Limits {
    Time holdGuard = 0;
    Time setupGuard = 0;
    Time baselineWns = 0;
    double areaBudget = 0;
    Time maxClockSlew = 0;
    double maxClockCap = 0;
    Time portSkew = 0;
    Time meanShift = 0;
    Time holdStepAllowance = 0;
    double holdPadArea = 0;
};

struct Snapshot {
    std::string path;
    std::string block;
    std::string checksum;
    Pass pass = Pass::Route;
    std::vector<std::string> corners;
    std::vector<Scene> scenes;
    std::vector<Clock> clocks;
    std::vector<Net> nets;
    std::vector<Sink> sinks;
    std::vector<Edit> edits;
    std::vector<Endpoint> endpoints;
    std::vector<Arc> arcs;
    std::vector<Mean> means;
    std::vector<Keepout> keepouts;
    Limits limits;

    // Arrival of sink s in scene c at [s * scenes + c], kNoTime where absent
    std::vector<Time> arrival;

    Time arrivalOf(int sink, int scene) const { return arrival[sink * scenes.size() + scene]; }
};

struct Floor {
    Time setup = kNoTime;
    Time hold = kNoTime;
};

struct Reference {
    std::string path;
    std::string block;
    Pass pass = Pass::Route;
    // Floors by endpoint pin, one entry a scene
    std::unordered_map<std::string, std::vector<Floor>> floors;
};

Snapshot readSnapshot(const std::string& path);

// Names that an exclusion file lists, in file order, each once
std::vector<std::string> readExclusions(const std::string& path, const Snapshot& snapshot);
Reference readReference(const std::string& path, const Snapshot& snapshot);

const char* passName(Pass pass);

}  // namespace qskew
