// Relaxation in ps and its constraint graph
#include "relax.hpp"
#include "search.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>
#include <tuple>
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

int referenceScene(const Snapshot& snapshot)
{
    for (int c = 0; c < static_cast<int>(snapshot.scenes.size()); ++c)
        if (snapshot.scenes[c].mode == snapshot.scenes[0].mode && snapshot.scenes[c].role == Role::Slow)
            return c;
    return 0;
}

std::vector<double> shiftRatios(const Model& model, int reference)
{
    const Snapshot& s = *model.snapshot;
    int scenes = model.scenes;
    std::vector<double> ratio(model.movableCount() * scenes, 1.0);
    for (int m = 0; m < model.movableCount(); ++m) {
        for (int c = 0; c < scenes; ++c) {
            double product = 0, square = 0;
            for (int e : model.options[m]) {
                double here = static_cast<double>(s.edits[e].delay[reference]);
                product += here * static_cast<double>(s.edits[e].delay[c]);
                square += here * here;
            }
            if (square > 0)
                ratio[m * scenes + c] = std::max(1e-3, product / square);
        }
    }
    return ratio;
}

namespace {

constexpr long long kRatioScale = 1000;
constexpr int kMaxRounds = 12;

// One hard bound in scene ps: S(to) - S(from) <= margin - tightening, where
// S is the scene shift of a node's group under the ratio model
struct Limit {
    int pair = 0;
    int scene = 0;
    Time margin = 0;
    Time tightening = 0;
    long long ratio = kRatioScale;
};

struct Pair {
    int from = 0;
    int to = 0;
    std::vector<std::pair<int, int>> path;
};

class RatioModel {
public:
    RatioModel(const Model& model, int reference) : model_(model), ratio_(shiftRatios(model, reference))
    {
        int scenes = model.scenes;
        for (int m = 0; m < model.movableCount(); ++m) {
            low_.push_back(model.ownMin[m * scenes + reference]);
            high_.push_back(model.ownMax[m * scenes + reference]);
        }
    }

    const std::vector<double>& ratios() const { return ratio_; }
    Time low(int m) const { return low_[m]; }
    Time high(int m) const { return high_[m]; }
    double ratio(int m, int scene) const { return ratio_[m * model_.scenes + scene]; }

    int pairOf(int from, int to)
    {
        long long key = static_cast<long long>(from) * (model_.movableCount() + 1) + to;
        auto [found, fresh] = pairIndex_.emplace(key, static_cast<int>(pairs_.size()));
        if (fresh)
            pairs_.push_back({from, to, pathBetween(model_, from, to)});
        return found->second;
    }

    const Pair& pair(int index) const { return pairs_[index]; }
    int pairCount() const { return static_cast<int>(pairs_.size()); }

    // Largest S(to) - S(from) over the ranges
    double reach(int index, int scene) const
    {
        double total = 0;
        for (auto [m, sign] : pairs_[index].path)
            total += ratio(m, scene) * static_cast<double>(sign > 0 ? high_[m] : -low_[m]);
        return total;
    }

    // Largest ratio on the path, in thousandths rounded up. It is exact when
    // every sink on the path has one ratio, and safe whenever the sinks move
    // the way that lowers the bound's slack.
    long long pathRatio(int index, int scene) const
    {
        double largest = 0;
        for (auto [m, sign] : pairs_[index].path)
            if (high_[m] > low_[m])
                largest = std::max(largest, ratio(m, scene));
        if (largest == 0)
            return kRatioScale;
        return std::max(1LL, static_cast<long long>(std::ceil(largest * kRatioScale - 1e-6)));
    }

    double shiftBetween(int index, int scene, const std::vector<Time>& shift) const
    {
        double total = 0;
        for (auto [m, sign] : pairs_[index].path)
            total += sign * ratio(m, scene) * static_cast<double>(shift[m]);
        return total;
    }

private:
    const Model& model_;
    std::vector<double> ratio_;
    std::vector<Time> low_;
    std::vector<Time> high_;
    std::unordered_map<long long, int> pairIndex_;
    std::vector<Pair> pairs_;
};

long long roundedDiv(long long numerator, long long denominator)
{
    return floorDiv(2 * numerator + denominator, 2 * denominator);
}

}  // namespace

Relaxation relax(const Model& model)
{
    using Digraph = lemon::SmartDigraph;
    using Simplex = lemon::NetworkSimplex<Digraph, long long, long long>;
    constexpr long long kInfinite = -1;

    int reference = referenceScene(*model.snapshot);
    RatioModel ratios(model, reference);
    int movables = model.movableCount();
    int nodes = movables + 1;

    // Collect the hard bounds, the tightest per pair and scene
    // A term's lower limit keeps its slack above the bound, and its upper
    // limit keeps a mean or port register inside its window
    std::vector<Limit> limits;
    std::unordered_map<long long, int> limitOf;
    std::vector<int> lowerOf(model.terms.size(), -1), upperOf(model.terms.size(), -1);
    auto addLimit = [&](int from, int to, int scene, Time margin) {
        if (from == to)
            return -1;
        int pair = ratios.pairOf(from, to);
        long long key = static_cast<long long>(pair) * model.scenes + scene;
        auto [found, fresh] = limitOf.emplace(key, static_cast<int>(limits.size()));
        if (fresh)
            limits.push_back({pair, scene, margin, 0, ratios.pathRatio(pair, scene)});
        else
            limits[found->second].margin = std::min(limits[found->second].margin, margin);
        return found->second;
    };
    for (const Check& check : model.checks) {
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model.terms[t];
            int x = model.nodeOfPosition(term.x);
            int y = model.nodeOfPosition(term.y);
            if (check.kind == CheckKind::Endpoint) {
                lowerOf[t] = addLimit(x, y, term.scene, term.base - check.bound);
            } else {
                upperOf[t] = addLimit(y, x, term.scene, check.limit - term.base);
                lowerOf[t] = addLimit(x, y, term.scene, check.limit + term.base);
            }
        }
    }

    struct ArcData {
        int from;
        int to;
        long long cost;
        long long capacity;
        bool primary;
    };
    std::vector<ArcData> arcs;

    // Bound the range of every movable sink
    for (int m = 0; m < movables; ++m) {
        int above = model.parent[m] + 1;
        arcs.push_back({above, m + 1, ratios.high(m), kInfinite, false});
        arcs.push_back({m + 1, above, -ratios.low(m), kInfinite, false});
    }

    // Add the convex cost of every weighted check in its own scene
    struct Side {
        int node;
        Time base;
        int pair;
    };
    std::vector<Side> sides;
    Time constant = 0;
    for (const Check& check : model.checks) {
        if (check.kind != CheckKind::Endpoint || check.weight == 0)
            continue;
        const Term& first = model.terms[check.termBegin];
        int fixed = check.hold ? model.nodeOfPosition(first.y) : model.nodeOfPosition(first.x);

        sides.clear();
        long long ratio = 0;
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model.terms[t];
            int x = model.nodeOfPosition(term.x);
            int y = model.nodeOfPosition(term.y);
            int other = check.hold ? x : y;
            int pair = ratios.pairOf(x, y);
            if (static_cast<double>(term.base) >= ratios.reach(pair, check.scene))
                continue;
            if (other != fixed)
                ratio = std::max(ratio, ratios.pathRatio(pair, check.scene));
            auto found = std::find_if(sides.begin(), sides.end(), [&](const Side& s) { return s.node == other; });
            if (found == sides.end())
                sides.push_back({other, term.base, pair});
            else
                found->base = std::min(found->base, term.base);
        }
        if (sides.size() == 1 && sides[0].node == fixed)
            constant += check.weight * std::max<Time>(0, -sides[0].base);
        if (sides.empty() || (sides.size() == 1 && sides[0].node == fixed))
            continue;

        long long slope = static_cast<long long>(check.weight) * ratio;
        if (sides.size() == 1) {
            const Pair& pair = ratios.pair(sides[0].pair);
            arcs.push_back({pair.from, pair.to, roundedDiv(sides[0].base * kRatioScale, ratio), slope, true});
            continue;
        }
        int aux = nodes++;
        for (const Side& side : sides) {
            long long threshold = roundedDiv(side.base * kRatioScale, ratio);
            if (check.hold)
                arcs.push_back({side.node, aux, threshold, kInfinite, false});
            else
                arcs.push_back({aux, side.node, threshold, kInfinite, false});
        }
        arcs.push_back({check.hold ? aux : fixed, check.hold ? fixed : aux, 0, slope, true});
    }

    // Prefer smaller shifts among equal costs
    for (int m = 0; m < movables; ++m) {
        int above = model.parent[m] + 1;
        arcs.push_back({above, m + 1, 0, 1, false});
        arcs.push_back({m + 1, above, 0, 1, false});
    }

    // Give each pair one arc, weighed afresh every round. A pair whose bounds
    // no shift within range can break gets a cost that never binds.
    constexpr long long kLoose = 1LL << 50;
    int firstLimitArc = static_cast<int>(arcs.size());
    std::vector<int> arcOfPair(ratios.pairCount(), -1);
    for (const Limit& limit : limits) {
        if (arcOfPair[limit.pair] >= 0)
            continue;
        arcOfPair[limit.pair] = static_cast<int>(arcs.size());
        const Pair& pair = ratios.pair(limit.pair);
        arcs.push_back({pair.from, pair.to, 0, kInfinite, false});
    }

    Digraph digraph;
    digraph.reserveNode(nodes);
    digraph.reserveArc(static_cast<int>(arcs.size()));
    std::vector<Digraph::Node> node(nodes);
    for (int i = 0; i < nodes; ++i)
        node[i] = digraph.addNode();
    for (const ArcData& arc : arcs)
        digraph.addArc(node[arc.from], node[arc.to]);

    Relaxation result;
    result.scene = reference;
    result.ratio = ratios.ratios();
    result.nodes = nodes;
    result.arcs = static_cast<int>(arcs.size());
    result.shift.assign(movables, 0);
    std::vector<char> tightened(limits.size(), 0);
    std::vector<long long> potential(nodes);
    Search exact(model);
    std::tuple<Load, Time, Time> bestScore;
    std::vector<Time> bestShift;
    Time bestCost = 0;
    while (true) {
        ++result.rounds;

        // Weigh each pair by its tightest bound
        for (int a = firstLimitArc; a < static_cast<int>(arcs.size()); ++a)
            arcs[a].cost = kLoose;
        for (const Limit& limit : limits) {
            if (limit.tightening == 0 && ratios.reach(limit.pair, limit.scene) <= static_cast<double>(limit.margin))
                continue;
            long long bound = floorDiv((limit.margin - limit.tightening) * kRatioScale, limit.ratio);
            ArcData& arc = arcs[arcOfPair[limit.pair]];
            arc.cost = std::min(arc.cost, bound);
        }

        // Solve the dual minimum-cost flow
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
        result.cost = roundedDiv(primary, kRatioScale) + constant;
        if (result.rounds == 1)
            result.optimum = result.cost;
        for (int m = 0; m < movables; ++m) {
            Time shift = potential[m + 1] - potential[model.parent[m] + 1];
            if (shift < ratios.low(m) || shift > ratios.high(m))
                throw std::logic_error("relaxed shift outside the sink range");
            result.shift[m] = shift;
        }

        // Tighten a bound that the ratio model finds broken, and one whose
        // terms the exact check of the nearest edits finds broken. A bound is
        // never tightened below zero margin, so that no edit at all stays
        // feasible.
        std::vector<Time> excess(limits.size(), 0);
        for (std::size_t i = 0; i < limits.size(); ++i) {
            const Limit& limit = limits[i];
            double over = ratios.shiftBetween(limit.pair, limit.scene, result.shift) - static_cast<double>(limit.margin);
            if (over > 0.5)
                excess[i] = static_cast<Time>(std::ceil(over));
        }
        exact.start(chooseEdits(model, result, Snap::Nearest));
        for (std::size_t t = 0; t < model.terms.size(); ++t) {
            const Check& check = model.checks[model.terms[t].check];
            Time value = exact.value(static_cast<int>(t));
            Time below = check.kind == CheckKind::Endpoint ? check.bound - value : -check.limit - value;
            Time above = check.kind == CheckKind::Endpoint ? 0 : value - check.limit;
            if (below > 0 && lowerOf[t] >= 0)
                excess[lowerOf[t]] = std::max(excess[lowerOf[t]], below);
            if (above > 0 && upperOf[t] >= 0)
                excess[upperOf[t]] = std::max(excess[upperOf[t]], above);
        }

        // Keep the round whose nearest edits break least, then cost least
        auto score = std::make_tuple(exact.overload(), exact.violation(), exact.cost());
        if (result.rounds == 1 || score < bestScore) {
            bestScore = score;
            bestShift = result.shift;
            bestCost = result.cost;
        }

        bool changed = false;
        for (std::size_t i = 0; i < limits.size(); ++i) {
            Limit& limit = limits[i];
            if (excess[i] == 0)
                continue;
            Time tightening = std::min(limit.margin, limit.tightening + excess[i]);
            if (tightening == limit.tightening)
                continue;
            limit.tightening = tightening;
            tightened[i] = 1;
            changed = true;
        }
        if (!changed || result.rounds == kMaxRounds)
            break;
    }
    result.shift = bestShift;
    result.cost = bestCost;

    // Count the bounds that the kept shifts break in the ratio model
    result.broken = 0;
    for (const Limit& limit : limits)
        if (ratios.shiftBetween(limit.pair, limit.scene, result.shift) > static_cast<double>(limit.margin) + 0.5)
            ++result.broken;
    result.tightened = static_cast<int>(std::count(tightened.begin(), tightened.end(), 1));
    return result;
}

std::vector<int> chooseEdits(const Model& model, const Relaxation& relaxation, Snap snap)
{
    int scenes = model.scenes;
    int reference = relaxation.scene;
    std::vector<int> choice(model.movableCount(), -1);
    std::vector<Time> wanted(scenes);
    for (int m = 0; m < model.movableCount(); ++m) {
        Time shift = relaxation.shift[m];
        for (int c = 0; c < scenes; ++c)
            wanted[c] = static_cast<Time>(std::llround(relaxation.ratio[m * scenes + c] * static_cast<double>(shift)));

        // Rank by reach first when snapping outward, then by the gap over
        // every scene, then by area
        auto rank = [&](int e) {
            Time own = model.own(e, reference);
            bool reaches = shift > 0 ? own >= shift : shift < 0 ? own <= shift : e < 0;
            Time excess = own > shift ? own - shift : shift - own;
            Time gap = 0;
            for (int c = 0; c < scenes; ++c) {
                Time difference = model.own(e, c) - wanted[c];
                gap += difference < 0 ? -difference : difference;
            }
            if (snap == Snap::Nearest)
                return std::make_tuple(false, Time(0), gap, model.area(e));
            return std::make_tuple(!reaches, reaches ? excess : Time(0), gap, model.area(e));
        };
        auto best = rank(-1);
        for (int e : model.options[m]) {
            auto candidate = rank(e);
            if (candidate < best) {
                best = candidate;
                choice[m] = e;
            }
        }
    }
    return choice;
}

}  // namespace qskew
