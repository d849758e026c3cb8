// Relaxed constraint graph and its solution
#pragma once

#include <vector>

#include "model.hpp"

namespace qskew {

// Node 0 is the fixed reference and node m + 1 the group of movable sink m.
// An edge from u to v bounds P(v) - P(u) from above, in whole steps.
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

struct Relaxation {
    std::vector<int> steps;
    Time cost = 0;
    int nodes = 0;
    int arcs = 0;
};

Relaxation relax(const Model& model, const ConstraintGraph& graph);

// First choice of edit for each movable sink from the relaxed step counts
std::vector<int> chooseEdits(const Model& model, const std::vector<int>& steps);

}  // namespace qskew
