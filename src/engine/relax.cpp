// Relaxed constraint graph and its solution
#include "relax.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>
#include <unordered_map>

#include <lemon/network_simplex.h>
#include <lemon/smart_graph.h>

namespace qskew {

std::vector<std::pair<int, int>> pathBetween(const Model& model, int from, int to)
{
    std::vector<int> up = model.chainOfNode(to);
    std::vector<int> down = model.chainOfNode(from);
    std::vector<std::pair<int, int>> path;
    for (int m : up)
        if (std::find(down.begin(), down.end(), m) == down.end())
            path.push_back({m, 1});
    for (int m : down)
        if (std::find(up.begin(), up.end(), m) == up.end())
            path.push_back({m, -1});
    return path;
}

long long maxDifference(const Model& model, int from, int to)
{
    long long total = 0;
    for (auto [m, sign] : pathBetween(model, from, to))
        total += sign > 0 ? model.high[m] : -model.low[m];
    return total;
}

long long relaxedWeight(const Model& model, const Bound& bound)
{
    if (bound.kind == BoundKind::RangeLater || bound.kind == BoundKind::RangeEarlier)
        return bound.steps;
    return floorDiv(bound.margin, model.stepUnit[bound.scene]);
}

ConstraintGraph buildGraph(const Model& model, bool withAverages)
{
    ConstraintGraph graph;
    graph.nodes = model.movableCount() + 1;
    std::unordered_map<long long, int> edgeOf;

    auto edgeBetween = [&](int from, int to) -> GraphEdge& {
        long long key = static_cast<long long>(from) * graph.nodes + to;
        auto [it, inserted] = edgeOf.emplace(key, static_cast<int>(graph.edges.size()));
        if (inserted) {
            GraphEdge edge;
            edge.from = from;
            edge.to = to;
            edge.relaxed = std::numeric_limits<long long>::max();
            graph.edges.push_back(edge);
        }
        return graph.edges[it->second];
    };

    auto addBound = [&](int from, int to, const Bound& bound) {
        if (from == to)
            return;
        GraphEdge& edge = edgeBetween(from, to);
        bool replaced = false;
        for (Bound& held : edge.bounds) {
            if (held.kind == bound.kind && held.scene == bound.scene) {
                if (bound.kind != BoundKind::RangeLater && bound.kind != BoundKind::RangeEarlier &&
                    bound.margin < held.margin)
                    held = bound;
                replaced = true;
            }
        }
        if (!replaced)
            edge.bounds.push_back(bound);
        edge.relaxed = std::min(edge.relaxed, relaxedWeight(model, bound));
    };

    // Bound the range of every movable sink
    for (int m = 0; m < model.movableCount(); ++m) {
        int node = m + 1;
        int above = model.parent[m] + 1;
        Bound later;
        later.kind = BoundKind::RangeLater;
        later.movable = m;
        later.steps = model.high[m];
        addBound(above, node, later);
        Bound earlier;
        earlier.kind = BoundKind::RangeEarlier;
        earlier.movable = m;
        earlier.steps = -model.low[m];
        addBound(node, above, earlier);
    }

    // Add the hard bounds of every check
    for (const Check& check : model.checks) {
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model.terms[t];
            int x = model.nodeOfPosition(term.x);
            int y = model.nodeOfPosition(term.y);
            if (x == y)
                continue;
            Bound bound;
            bound.scene = term.scene;
            bound.term = t;
            if (check.kind == CheckKind::Endpoint) {
                bound.margin = term.base - check.bound;
                addBound(x, y, bound);
            } else {
                bound.margin = check.limit - term.base;
                addBound(y, x, bound);
                bound.margin = check.limit + term.base;
                addBound(x, y, bound);
            }
        }
    }

    // Bound each group by the mean-shift limit as if it moved alone
    if (withAverages) {
        for (int a = 0; a < static_cast<int>(model.averages.size()); ++a) {
            const AverageCheck& average = model.averages[a];
            const std::vector<int>& before = model.registersBefore[average.clock];
            std::vector<long long> count(model.movableCount(), 0);
            for (int pos = 0; pos < model.sinkCount(); ++pos)
                if (model.groupAt[pos] >= 0 && before[pos + 1] != before[pos])
                    ++count[model.groupAt[pos]];
            for (int m = 0; m < model.movableCount(); ++m) {
                if (count[m] == 0)
                    continue;
                Bound bound;
                bound.kind = BoundKind::Average;
                bound.scene = average.scene;
                bound.average = a;
                bound.margin = average.limit * average.count / count[m];
                addBound(0, m + 1, bound);
                addBound(m + 1, 0, bound);
            }
        }
    }
    return graph;
}

Relaxation relax(const Model& model, const ConstraintGraph& graph)
{
    using Digraph = lemon::SmartDigraph;
    using Simplex = lemon::NetworkSimplex<Digraph, long long, long long>;
    constexpr long long kInfinite = -1;

    struct ArcData {
        int from;
        int to;
        long long cost;
        long long capacity;
        bool primary;
    };
    std::vector<ArcData> arcs;
    int movables = model.movableCount();
    int nodes = movables + 1;

    // Scale the timing cost so that one step of tie-break never outweighs it
    long long scale = static_cast<long long>(movables) * model.maxSteps + 1;

    // Keep the hard bounds that the ranges do not already imply
    for (const GraphEdge& edge : graph.edges) {
        bool range = false;
        for (const Bound& bound : edge.bounds)
            range = range || bound.kind == BoundKind::RangeLater || bound.kind == BoundKind::RangeEarlier;
        if (range || edge.relaxed < maxDifference(model, edge.from, edge.to))
            arcs.push_back({edge.from, edge.to, edge.relaxed, kInfinite, false});
    }

    // Add the convex cost of every weighted check
    struct Side {
        int node;
        Time base;
    };
    std::vector<Side> sides;
    Time constant = 0;
    for (const Check& check : model.checks) {
        if (check.kind != CheckKind::Endpoint || check.weight == 0)
            continue;
        Time unit = model.stepUnit[check.scene];
        const Term& first = model.terms[check.termBegin];
        int fixed = check.hold ? model.nodeOfPosition(first.y) : model.nodeOfPosition(first.x);

        sides.clear();
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model.terms[t];
            int other = check.hold ? model.nodeOfPosition(term.x) : model.nodeOfPosition(term.y);
            long long reach = check.hold ? maxDifference(model, other, fixed) : maxDifference(model, fixed, other);
            if (floorDiv(term.base, unit) >= reach)
                continue;
            auto found = std::find_if(sides.begin(), sides.end(), [&](const Side& s) { return s.node == other; });
            if (found == sides.end())
                sides.push_back({other, term.base});
            else
                found->base = std::min(found->base, term.base);
        }
        if (sides.size() == 1 && sides[0].node == fixed)
            constant += check.weight * std::max<Time>(0, -sides[0].base);
        if (sides.empty() || (sides.size() == 1 && sides[0].node == fixed))
            continue;

        long long weight = static_cast<long long>(check.weight) * scale;
        if (sides.size() == 1) {
            Time base = sides[0].base;
            long long steps = floorDiv(base, unit);
            long long first = unit * (steps + 1) - base;
            long long second = base - unit * steps;
            int from = check.hold ? sides[0].node : fixed;
            int to = check.hold ? fixed : sides[0].node;
            arcs.push_back({from, to, steps, weight * first, true});
            if (second > 0)
                arcs.push_back({from, to, steps + 1, weight * second, true});
            continue;
        }

        int aux = nodes++;
        Time worst = sides[0].base;
        for (const Side& side : sides) {
            worst = std::min(worst, side.base);
            long long steps = floorDiv(side.base, unit);
            if (check.hold)
                arcs.push_back({side.node, aux, steps, kInfinite, false});
            else
                arcs.push_back({aux, side.node, steps, kInfinite, false});
        }
        long long remainder = floorMod(worst, unit);
        int from = check.hold ? aux : fixed;
        int to = check.hold ? fixed : aux;
        arcs.push_back({from, to, 0, weight * (unit - remainder), true});
        if (remainder > 0)
            arcs.push_back({from, to, 1, weight * remainder, true});
    }

    // Prefer fewer steps among equal costs
    for (int m = 0; m < movables; ++m) {
        int above = model.parent[m] + 1;
        arcs.push_back({above, m + 1, 0, 1, false});
        arcs.push_back({m + 1, above, 0, 1, false});
    }

    // Solve the dual minimum-cost flow
    Digraph digraph;
    digraph.reserveNode(nodes);
    digraph.reserveArc(static_cast<int>(arcs.size()));
    std::vector<Digraph::Node> node(nodes);
    for (int i = 0; i < nodes; ++i)
        node[i] = digraph.addNode();
    for (const ArcData& arc : arcs)
        digraph.addArc(node[arc.from], node[arc.to]);
    Simplex simplex(digraph);
    Digraph::ArcMap<long long> cost(digraph), capacity(digraph);
    for (int i = 0; i < static_cast<int>(arcs.size()); ++i) {
        Digraph::Arc arc = digraph.arcFromId(i);
        cost[arc] = arcs[i].cost;
        capacity[arc] = arcs[i].capacity == kInfinite ? simplex.INF : arcs[i].capacity;
    }
    simplex.costMap(cost).upperMap(capacity);
    if (simplex.run() != Simplex::OPTIMAL)
        throw std::logic_error("relaxation has no optimal solution");

    // Read potentials and confirm optimality by duality
    std::vector<long long> potential(nodes);
    long long origin = simplex.potential(node[0]);
    for (int i = 0; i < nodes; ++i)
        potential[i] = simplex.potential(node[i]) - origin;
    long long tension = 0;
    long long primary = 0;
    for (const ArcData& arc : arcs) {
        long long difference = potential[arc.to] - potential[arc.from];
        if (arc.capacity == kInfinite) {
            if (difference > arc.cost)
                throw std::logic_error("relaxation potentials break a hard bound");
            continue;
        }
        long long paid = arc.capacity * std::max(0LL, difference - arc.cost);
        tension += paid;
        if (arc.primary)
            primary += paid;
    }
    if (tension != -simplex.totalCost())
        throw std::logic_error("relaxation cost differs from its dual");

    Relaxation result;
    result.nodes = nodes;
    result.arcs = static_cast<int>(arcs.size());
    result.cost = primary / scale + constant;
    result.steps.resize(movables);
    for (int m = 0; m < movables; ++m) {
        long long steps = potential[m + 1] - potential[model.parent[m] + 1];
        if (steps < model.low[m] || steps > model.high[m])
            throw std::logic_error("relaxation steps outside the sink range");
        result.steps[m] = static_cast<int>(steps);
    }
    return result;
}

std::vector<int> chooseEdits(const Model& model, const std::vector<int>& steps)
{
    const Snapshot& s = *model.snapshot;
    std::vector<int> choice(model.movableCount(), -1);
    for (int m = 0; m < model.movableCount(); ++m) {
        // Step back toward zero over any gap in the offered counts
        int wanted = steps[m];
        const std::vector<int>& offered = model.offered[m];
        while (wanted != 0 && std::find(offered.begin(), offered.end(), wanted) == offered.end())
            wanted += wanted > 0 ? -1 : 1;
        if (wanted == 0)
            continue;

        // Take the edit closest to the relaxed shift
        Time bestGap = 0;
        for (int e : model.options[m]) {
            if (s.edits[e].steps != wanted)
                continue;
            Time gap = 0;
            for (int c = 0; c < model.scenes; ++c) {
                Time difference = s.edits[e].delay[c] - wanted * model.stepUnit[c];
                gap += difference < 0 ? -difference : difference;
            }
            if (choice[m] < 0 || gap < bestGap ||
                (gap == bestGap && s.edits[e].area < s.edits[choice[m]].area)) {
                choice[m] = e;
                bestGap = gap;
            }
        }
    }
    return choice;
}

}  // namespace qskew
