// Engine self-test
#include <algorithm>
#include <cstdio>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "relax.hpp"
#include "search.hpp"
#include "snapshot.hpp"

using namespace qskew;

namespace {

struct Instance {
    std::string snapshot;
    std::string reference;
};

// Build a random small block. Brute force over its step counts must find
// the same relaxed optimum as the network simplex.
Instance makeInstance(unsigned seed)
{
    std::mt19937 random(seed);
    auto draw = [&](int low, int high) { return low + static_cast<int>(random() % (high - low + 1)); };
    std::string s = "qskew-snapshot 1 test 0123456789abcdef0123456789abcdef route\nunits ps um fF\n";
    s += "scene slow func ss slow 1.05 0.95\nscene fast func ff fast 1.05 0.95\n";
    s += "clock clk 1000\nkeepout core 0 0 100 100\n";
    s += "limits hold_guard 0\nlimits setup_guard 0\nlimits baseline_wns -200\nlimits area_budget 100\n";
    s += "limits max_clock_slew 60\nlimits max_clock_cap 30\nlimits port_skew 1000\nlimits mean_shift 1000\n";
    s += "limits hold_step_allowance 0\nlimits hold_pad_area 0\n";
    s += "net 0 clk port clk - -\nnet 1 leaf buffer b1 0 -\nnet 2 gclk gate g0 1 -\n";

    // Place gate 0 driving net 2, SRAMs 1 and 2, and registers 3 to 6
    s += "sink 0 g0/CLK gate 1 clk 0\nsink 1 ram1/CLK sram 1 clk 0\nsink 2 ram2/CLK sram 2 clk 0\n";
    s += "sink 3 r3/CK register 1 clk 0\nsink 4 r4/CK register 2 clk 0\nsink 5 r5/CK register 1 clk 0\n";
    s += "sink 6 r6/CK register 2 clk 0\n";
    s += "movable 0 -\nmovable 1 -\nmovable 2 -\n";
    int edit = 0;
    for (int sink = 0; sink < 3; ++sink) {
        int unitSlow = draw(30, 80), unitFast = draw(12, 35);
        for (int steps = -2; steps <= 2; ++steps) {
            if (steps == 0 || draw(0, 3) == 0)
                continue;
            s += "edit " + std::to_string(edit) + " " + std::to_string(sink) + " " + std::to_string(steps) +
                 " insert 0.3 40 10 insert:b" + std::to_string(edit) + ":BUF:p:n:m" + std::to_string(edit) +
                 ":1:1\n";
            s += "delay " + std::to_string(edit) + " slow " + std::to_string(steps * unitSlow) + "\n";
            s += "delay " + std::to_string(edit) + " fast " + std::to_string(steps * unitFast) + "\n";
            ++edit;
        }
    }

    // Capture one endpoint at each sink, from one or two launches
    std::string reference = "qskew-reference 1 test route\n";
    int endpoint = 0;
    for (int capture = 0; capture < 7; ++capture) {
        std::vector<int> launches = {draw(0, 6)};
        if (draw(0, 1) == 1)
            launches.push_back(draw(0, 6));
        if (launches.size() == 2 && launches[0] == launches[1])
            launches.pop_back();
        bool target = capture <= 2;
        std::string pin = "e" + std::to_string(endpoint);
        const char* kind = capture == 0 ? "gate_enable" : target ? "sram_data" : "register";
        s += "endpoint " + std::to_string(endpoint) + " " + pin + " " + kind + " " + std::to_string(capture) + " " +
             (target ? "1" : "0") + "\n";
        for (const char* scene : {"slow", "fast"}) {
            int worstSetup = 1000, worstHold = 1000;
            for (int launch : launches) {
                int setup = draw(-120, 150);
                int hold = draw(-20, 120);
                worstSetup = std::min(worstSetup, setup);
                worstHold = std::min(worstHold, hold);
                s += "arc " + std::string(scene) + " setup " + std::to_string(launch) + " " +
                     std::to_string(endpoint) + " " + std::to_string(setup) + " a b\n";
                s += "arc " + std::string(scene) + " hold " + std::to_string(launch) + " " +
                     std::to_string(endpoint) + " " + std::to_string(hold) + " a b\n";
            }
            reference += "floor " + pin + " " + scene + " " + std::to_string(worstSetup) + " " +
                         std::to_string(worstHold) + "\n";
        }
        ++endpoint;
    }
    return {s, reference};
}

void save(const std::string& path, const std::string& text)
{
    std::FILE* file = std::fopen(path.c_str(), "w");
    std::fputs(text.c_str(), file);
    std::fclose(file);
}

// Relaxed cost of the step counts, or -1 where a hard bound breaks. A check
// that sees several launch groups is charged in whole steps of its worst
// launch, with the fraction of its worst arc at the start.
long long relaxedCost(const Model& model, const ConstraintGraph& graph, const std::vector<int>& steps)
{
    std::vector<long long> potential(model.movableCount() + 1, 0);
    for (int m = 0; m < model.movableCount(); ++m)
        for (int g : model.chain[m])
            potential[m + 1] += steps[g];
    for (const GraphEdge& edge : graph.edges)
        if (potential[edge.to] - potential[edge.from] > edge.relaxed)
            return -1;
    long long cost = 0;
    for (const Check& check : model.checks) {
        if (check.kind != CheckKind::Endpoint || check.weight == 0)
            continue;
        Time unit = model.stepUnit[check.scene];
        Time slack = 0;
        std::vector<int> groups;
        long long whole = 0;
        Time worst = 0;
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model.terms[t];
            int x = model.nodeOfPosition(term.x), y = model.nodeOfPosition(term.y);
            Time value = term.base + unit * (potential[x] - potential[y]);
            slack = t == check.termBegin ? value : std::min(slack, value);
            int fixed = check.hold ? y : x, other = check.hold ? x : y;
            long long reach = check.hold ? maxDifference(model, other, fixed) : maxDifference(model, fixed, other);
            if (floorDiv(term.base, unit) >= reach)
                continue;
            long long steps = (check.hold ? potential[fixed] - potential[other] : potential[other] - potential[fixed]) -
                              floorDiv(term.base, unit);
            if (groups.empty() || steps > whole)
                whole = steps;
            if (groups.empty() || term.base < worst)
                worst = term.base;
            if (std::find(groups.begin(), groups.end(), other) == groups.end())
                groups.push_back(other);
        }
        if (groups.size() > 1)
            cost += check.weight * std::max<Time>(0, unit * whole - floorMod(worst, unit));
        else
            cost += check.weight * std::max<Time>(0, -slack);
    }
    return cost;
}

}  // namespace

int main()
{
    int failures = 0;
    const int instances = 150;
    std::printf("selftest: relaxation against brute force on %d blocks\n", instances);
    for (unsigned seed = 1; seed <= static_cast<unsigned>(instances); ++seed) {
        Instance instance = makeInstance(seed);
        std::string snapshotPath = "selftest_snapshot.txt", referencePath = "selftest_reference.txt";
        save(snapshotPath, instance.snapshot);
        save(referencePath, instance.reference);
        Snapshot snapshot = readSnapshot(snapshotPath);
        Reference reference = readReference(referencePath, snapshot);
        Model model = buildModel(snapshot, reference, 4);
        ConstraintGraph graph = buildGraph(model, false);
        Relaxation relaxation = relax(model, graph);

        // Enumerate every step count in range
        int movables = model.movableCount();
        std::vector<int> steps(movables);
        for (int m = 0; m < movables; ++m)
            steps[m] = model.low[m];
        long long best = -1;
        int bestSteps = 0;
        while (true) {
            long long cost = relaxedCost(model, graph, steps);
            int total = 0;
            for (int k : steps)
                total += k < 0 ? -k : k;
            if (cost >= 0 && (best < 0 || cost < best || (cost == best && total < bestSteps))) {
                best = cost;
                bestSteps = total;
            }
            int m = 0;
            while (m < movables && ++steps[m] > model.high[m]) {
                steps[m] = model.low[m];
                ++m;
            }
            if (m == movables)
                break;
        }
        long long found = relaxedCost(model, graph, relaxation.steps);
        int foundSteps = 0;
        for (int k : relaxation.steps)
            foundSteps += k < 0 ? -k : k;
        if (found != best || relaxation.cost != best || foundSteps != bestSteps) {
            std::printf("selftest: block %u: relaxation cost %lld (%d steps), brute force %lld (%d steps)\n", seed,
                        found, foundSteps, best, bestSteps);
            ++failures;
            continue;
        }

        // Check that the search ends feasible and agrees with a full recount
        Search search(model);
        search.verifyCache(true);
        search.start(chooseEdits(model, relaxation.steps));
        bool consistent = false;
        try {
            search.repair();
            search.improve();
            search.meetArea();
            consistent = search.consistent();
        } catch (const std::logic_error& error) {
            std::printf("selftest: block %u: %s\n", seed, error.what());
        }
        if (search.violation() != 0 || !consistent) {
            std::printf("selftest: block %u: search ended broken or inconsistent\n", seed);
            ++failures;
        }
    }
    std::remove("selftest_snapshot.txt");
    std::remove("selftest_reference.txt");
    std::printf("selftest: %d of %d blocks failed\n", failures, instances);
    return failures == 0 ? 0 : 1;
}
