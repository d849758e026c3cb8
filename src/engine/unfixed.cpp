// Unfixed endpoints
#include "unfixed.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <map>

namespace qskew {

namespace {

constexpr long long kUnreached = std::numeric_limits<long long>::max();

struct Paths {
    std::vector<long long> distance;
    std::vector<int> via;
};

// Finds the cycle of hard bounds that keeps a term from reaching zero. A
// cycle found with relaxed step weights is weighed again in ps of the
// closing arc's scene, where each bound counts the exact own shifts of the
// sinks it moves. A cycle that stays negative cannot be closed even by a
// move between whole steps.
class ChainFinder {
public:
    ChainFinder(const Model& model, const ConstraintGraph& graph) : model_(model), graph_(graph) {}

    bool find(int t, std::vector<std::string>& lines)
    {
        const Term& term = model_.terms[t];
        int from = model_.nodeOfPosition(term.x);
        int to = model_.nodeOfPosition(term.y);
        if (from == to)
            return false;
        Bound closing;
        closing.scene = term.scene;
        closing.term = t;
        closing.margin = term.base;

        // Try the relaxed cycle first, then exact weights throughout
        const Paths& relaxed = paths(to, -1);
        if (relaxed.distance[from] != kUnreached &&
            relaxed.distance[from] + relaxedWeight(model_, closing) < 0 &&
            describe(relaxed, from, to, closing, lines))
            return true;
        const Paths& exact = paths(to, term.scene);
        return exact.distance[from] != kUnreached && describe(exact, from, to, closing, lines);
    }

private:
    // Weigh a bound in ps of the given scene
    long long weigh(int from, int to, const Bound& bound, int scene) const
    {
        int scenes = model_.scenes;
        if (bound.kind == BoundKind::RangeLater)
            return model_.ownMax[bound.movable * scenes + scene];
        if (bound.kind == BoundKind::RangeEarlier)
            return -model_.ownMin[bound.movable * scenes + scene];
        if (bound.scene == scene)
            return bound.margin;

        // Take the largest ratio of one step between the two scenes
        double ratio = 0.0;
        for (auto [m, sign] : pathBetween(model_, from, to)) {
            (void)sign;
            double here = model_.perStepMax[m * scenes + scene];
            double there = model_.perStepMin[m * scenes + bound.scene];
            if (here > 0 && there > 0)
                ratio = std::max(ratio, here / there);
        }
        if (ratio == 0.0)
            ratio = static_cast<double>(model_.stepUnit[scene]) / model_.stepUnit[bound.scene];
        return std::llround(static_cast<double>(bound.margin) * ratio);
    }

    long long edgeWeight(int e, int scene, const Bound** chosen = nullptr) const
    {
        const GraphEdge& edge = graph_.edges[e];
        long long weight = std::numeric_limits<long long>::max();
        for (const Bound& bound : edge.bounds) {
            long long w = weigh(edge.from, edge.to, bound, scene);
            if (w < weight) {
                weight = w;
                if (chosen)
                    *chosen = &bound;
            }
        }
        return weight;
    }

    // Run Bellman-Ford from the source, in relaxed steps for scene -1
    const Paths& paths(int source, int scene)
    {
        auto key = std::make_pair(source, scene);
        auto found = cache_.find(key);
        if (found != cache_.end())
            return found->second;

        auto [entry, fresh] = weights_.try_emplace(scene);
        std::vector<long long>& weight = entry->second;
        if (fresh) {
            weight.resize(graph_.edges.size());
            for (std::size_t e = 0; e < graph_.edges.size(); ++e)
                weight[e] = scene < 0 ? graph_.edges[e].relaxed : edgeWeight(static_cast<int>(e), scene);
        }

        Paths result;
        result.distance.assign(graph_.nodes, kUnreached);
        result.via.assign(graph_.nodes, -1);
        result.distance[source] = 0;
        for (int round = 0; round < graph_.nodes; ++round) {
            bool changed = false;
            for (int e = 0; e < static_cast<int>(graph_.edges.size()); ++e) {
                const GraphEdge& edge = graph_.edges[e];
                if (result.distance[edge.from] == kUnreached)
                    continue;
                long long through = result.distance[edge.from] + weight[e];
                if (through < result.distance[edge.to]) {
                    result.distance[edge.to] = through;
                    result.via[edge.to] = e;
                    changed = true;
                }
            }
            if (!changed)
                break;
        }
        return cache_.emplace(key, std::move(result)).first->second;
    }

    std::string line(const char* kind, const Bound& bound, long long weight) const
    {
        const Snapshot& s = *model_.snapshot;
        std::string text = "  ";
        std::string ps = formatTime(weight);
        if (bound.kind == BoundKind::RangeLater || bound.kind == BoundKind::RangeEarlier) {
            text += "range - " + s.sinks[model_.movableSink[bound.movable]].pin;
            text += bound.kind == BoundKind::RangeLater ? " later " : " earlier ";
            return text + ps;
        }
        if (bound.kind == BoundKind::Average) {
            const AverageCheck& average = model_.averages[bound.average];
            return text + "average " + s.scenes[average.scene].name + " " + s.clocks[average.clock].name + " " + ps;
        }
        const Term& term = model_.terms[bound.term];
        const Check& check = model_.checks[term.check];
        const std::string& scene = s.scenes[term.scene].name;
        if (check.kind == CheckKind::Endpoint) {
            const Arc& arc = s.arcs[term.arc];
            text += std::string(kind) + " " + scene + (arc.hold ? " hold " : " setup ") + arc.start + " " + arc.end;
        } else if (check.kind == CheckKind::MeanRegister) {
            text += "mean " + scene + " " + s.sinks[check.sink].pin;
        } else {
            text += "port " + scene + " " + s.sinks[check.sink].pin + " " + s.sinks[s.means[check.mean].sink].pin;
        }
        return text + " " + ps;
    }

    // Weigh the cycle in ps and write it out if it stays negative
    bool describe(const Paths& paths, int from, int to, const Bound& closing, std::vector<std::string>& lines) const
    {
        std::vector<int> path;
        for (int node = from; node != to; node = graph_.edges[paths.via[node]].from)
            path.push_back(paths.via[node]);
        std::reverse(path.begin(), path.end());

        int scene = closing.scene;
        long long total = closing.margin;
        std::vector<std::string> text;
        text.push_back(line("close", closing, closing.margin));
        for (int e : path) {
            const Bound* bound = nullptr;
            long long weight = edgeWeight(e, scene, &bound);
            total += weight;
            text.push_back(line("arc", *bound, weight));
        }
        if (total >= 0)
            return false;
        text.push_back("  total " + formatTime(total));
        lines = std::move(text);
        return true;
    }

    const Model& model_;
    const ConstraintGraph& graph_;
    std::map<std::pair<int, int>, Paths> cache_;
    std::map<int, std::vector<long long>> weights_;
};

// Check whether the sinks on both sides of a term, each at the end of its
// range, could lift the term to zero
bool withinRange(const Model& model, const Search& search, int t)
{
    const Term& term = model.terms[t];
    int scenes = model.scenes;
    std::vector<int> up = model.chainOfNode(model.nodeOfPosition(term.x));
    std::vector<int> down = model.chainOfNode(model.nodeOfPosition(term.y));
    Time help = 0;
    for (int m : up) {
        if (std::find(down.begin(), down.end(), m) != down.end())
            continue;
        help += model.ownMax[m * scenes + term.scene] - model.own(search.choice()[m], term.scene);
    }
    for (int m : down) {
        if (std::find(up.begin(), up.end(), m) != up.end())
            continue;
        help += model.own(search.choice()[m], term.scene) - model.ownMin[m * scenes + term.scene];
    }
    return search.value(t) + help >= 0;
}

}  // namespace

std::vector<Unfixed> findUnfixed(const Model& model, const ConstraintGraph& graph, const Search& search,
                                 const std::vector<Time>& beforeArea)
{
    const Snapshot& s = *model.snapshot;
    ChainFinder chains(model, graph);

    // Keep the worst check below its bar for every endpoint
    std::vector<int> worstOf(s.endpoints.size(), -1);
    for (int i = 0; i < static_cast<int>(model.checks.size()); ++i) {
        const Check& check = model.checks[i];
        if (check.kind != CheckKind::Endpoint)
            continue;
        Time slack = search.slack(i);
        if (slack >= 0 || (!check.hold && !s.endpoints[check.endpoint].target))
            continue;
        int& worst = worstOf[check.endpoint];
        if (worst < 0 || slack < search.slack(worst))
            worst = i;
    }

    std::vector<Unfixed> result;
    for (int i : worstOf) {
        if (i < 0)
            continue;
        const Check& check = model.checks[i];
        Unfixed unfixed;
        unfixed.check = i;
        unfixed.slack = search.slack(i);

        // Explain the worst term
        int worst = check.termBegin;
        for (int t = check.termBegin + 1; t < check.termEnd; ++t)
            if (search.value(t) < search.value(worst))
                worst = t;

        if (std::max(search.slackBeforeArea(i), beforeArea[i]) > unfixed.slack) {
            unfixed.cause = "area";
        } else if (check.floor != kNoTime && check.start < check.floor) {
            unfixed.cause = "floor";
        } else if (!withinRange(model, search, worst)) {
            unfixed.cause = "range";
        } else {
            unfixed.cause = "step";
            for (int t = check.termBegin; t < check.termEnd; ++t) {
                if (search.value(t) >= 0)
                    continue;
                if (chains.find(t, unfixed.cycle)) {
                    unfixed.cause = "chain";
                    break;
                }
            }
        }
        result.push_back(std::move(unfixed));
    }

    std::sort(result.begin(), result.end(), [&](const Unfixed& a, const Unfixed& b) {
        return s.endpoints[model.checks[a.check].endpoint].pin < s.endpoints[model.checks[b.check].endpoint].pin;
    });
    return result;
}

}  // namespace qskew
