// Solve model
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "snapshot.hpp"

namespace qskew {

// One slack-like quantity: base + shift(x) - shift(y), with x and y sink
// positions in tree order, or -1 for a side that never moves.
struct Term {
    int scene = 0;
    int x = -1;
    int y = -1;
    Time base = 0;
    int check = -1;
    int arc = -1;
};

enum class CheckKind { Endpoint, MeanRegister, PortRegister };

struct Check {
    CheckKind kind = CheckKind::Endpoint;
    int scene = 0;
    bool hold = false;
    int endpoint = -1;
    int sink = -1;
    int mean = -1;
    Time start = 0;
    Time bound = 0;
    Time padBound = kNoTime;
    Time limit = 0;
    Time floor = kNoTime;
    int weight = 0;
    int termBegin = 0;
    int termEnd = 0;
};

struct AverageCheck {
    int clock = -1;
    int scene = 0;
    long long count = 0;
    Time limit = 0;
};

enum class EditStatus { Usable, OverSlew, OverCap, OutOfRange, Keepout, Untouchable, AcrossTap, Shared, Excluded };

// Loads are held in millionths of a fF so that sums stay exact
using Load = std::int64_t;
constexpr Load kLoadScale = 1000000;

// A shift over a range of positions in one scene
struct Update {
    int scene = 0;
    int begin = 0;
    int end = 0;
    Time delta = 0;
};

// A clock net whose load the usable edits change. The added loads of the
// chosen edits on it must sum to within low and high.
struct LoadRow {
    int net = -1;
    Load low = 0;
    Load high = 0;
};

// Shifts at the subtree of a sink that a move takes to another net, from the
// side shifts of another edit on the nets that the sink leaves or joins
struct Interaction {
    int edit = -1;
    std::vector<Update> updates;
};

struct Model {
    const Snapshot* snapshot = nullptr;
    int scenes = 0;
    int maxSteps = 4;

    // Tree order
    std::vector<int> position;
    std::vector<int> sinkAt;
    std::vector<int> netBegin;
    std::vector<int> netEnd;
    std::vector<int> netOwner;

    // Movable sinks and their groups
    std::vector<int> movableSink;
    std::vector<int> movableOf;
    std::vector<int> groupAt;
    std::vector<int> parent;
    std::vector<int> subBegin;
    std::vector<int> subEnd;
    std::vector<std::vector<int>> chain;
    std::vector<std::vector<int>> options;
    std::vector<std::vector<int>> offered;
    std::vector<int> low;
    std::vector<int> high;

    // Edits
    std::vector<EditStatus> status;
    std::vector<Time> stepUnit;
    std::vector<double> perStepMin;
    std::vector<double> perStepMax;
    std::vector<Time> ownMin;
    std::vector<Time> ownMax;

    // Net load rows, and each edit's added load on them
    std::vector<LoadRow> loadRows;
    std::vector<std::vector<std::pair<int, Load>>> loads;

    // Interactions of each move edit, the moves whose interactions name
    // each edit (move, index), and the movable sinks that interact
    std::vector<std::vector<Interaction>> interactions;
    std::vector<std::vector<std::pair<int, int>>> reachedBy;
    std::vector<std::vector<int>> partners;

    // Checks
    std::vector<Term> terms;
    std::vector<Check> checks;
    std::vector<AverageCheck> averages;
    std::vector<std::vector<int>> registersBefore;

    // Terms by position, per scene
    std::vector<std::vector<int>> byX;
    std::vector<std::vector<int>> byY;
    std::vector<std::vector<int>> byXOffset;
    std::vector<std::vector<int>> byYOffset;

    int sinkCount() const { return static_cast<int>(sinkAt.size()); }
    int movableCount() const { return static_cast<int>(movableSink.size()); }
    int groupOfPosition(int position) const { return position < 0 ? -1 : groupAt[position]; }
    int nodeOfPosition(int position) const { return groupOfPosition(position) + 1; }
    Time own(int edit, int scene) const { return edit < 0 ? 0 : snapshot->edits[edit].delay[scene]; }
    double area(int edit) const { return edit < 0 ? 0.0 : snapshot->edits[edit].area; }
    int stepsOf(int edit) const { return edit < 0 ? 0 : snapshot->edits[edit].steps; }
    std::vector<int> chainOfNode(int node) const;
};

// Flags the edits whose change records hold one of the names as a field,
// and counts the edits that each name matches
std::vector<char> excludedEdits(const Snapshot& snapshot, const std::vector<std::string>& names,
                                std::vector<int>& counts);

Model buildModel(const Snapshot& snapshot, const Reference& reference, int maxSteps,
                 const std::vector<char>& excluded = {});

}  // namespace qskew
