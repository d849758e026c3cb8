// Relaxation in ps and its constraint graph
#pragma once

#include <vector>

#include "model.hpp"

namespace qskew {

// Step graph for the unfixed-endpoint analysis. Node 0 is the fixed
// reference and node m + 1 the group of movable sink m. An edge from u to v
// bounds P(v) - P(u) from above, in whole steps of the scene's step unit.
enum class BoundKind { RangeLater, RangeEarlier, Term, Average };

struct Bound {
    BoundKind kind = BoundKind::Term;
    int scene = -1;
    int term = -1;
    int movable = -1;
    int average = -1;
    Time margin = 0;
    long long steps = 0;
};

struct GraphEdge {
    int from = 0;
    int to = 0;
    std::vector<Bound> bounds;
    long long relaxed = 0;
};

struct ConstraintGraph {
    int nodes = 1;
    std::vector<GraphEdge> edges;
};

// With averages, each group also gets the bound that the mean-shift limit
// would set if it moved alone. That bound is not a difference constraint, so
// only the unfixed-endpoint analysis uses it.
ConstraintGraph buildGraph(const Model& model, bool withAverages);

long long relaxedWeight(const Model& model, const Bound& bound);
long long maxDifference(const Model& model, int from, int to);

// Movable sinks whose steps change P(to) - P(from), as (movable, sign)
std::vector<std::pair<int, int>> pathBetween(const Model& model, int from, int to);

// Relaxed own shift of every movable sink, in ps of the reference scene. A
// sink's shift in scene c is taken as shift * ratio[m * scenes + c]. The
// optimum is the cost of the first round, before any bound was tightened, and
// the cost is that of the shifts kept.
struct Relaxation {
    int scene = 0;
    std::vector<Time> shift;
    std::vector<double> ratio;
    Time optimum = 0;
    Time cost = 0;
    int nodes = 0;
    int arcs = 0;
    int rounds = 0;
    int tightened = 0;
    int broken = 0;
};

// The slow scene of the first mode, or the first scene when that mode has none
int referenceScene(const Snapshot& snapshot);

// Least-squares ratio of each movable sink's own shift in every scene to its
// own shift at the reference scene, over its usable edits
std::vector<double> shiftRatios(const Model& model, int reference);

Relaxation relax(const Model& model);

// First choice of edit for each movable sink. Nearest takes the edit whose
// own shifts lie closest to the relaxed shift over every scene. Outward takes
// the smallest edit that reaches the relaxed shift at the reference scene,
// because a relaxed shift stops where the slack it buys reaches zero.
enum class Snap { Nearest, Outward };

std::vector<int> chooseEdits(const Model& model, const Relaxation& relaxation, Snap snap);

}  // namespace qskew
