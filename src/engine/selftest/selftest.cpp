// Engine self-test
#include <algorithm>
#include <cmath>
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

// Build a random small block. With a shared ratio every sink's fast step is
// two fifths of its slow step, so the ratio model of the relaxation is exact.
Instance makeInstance(unsigned seed, bool sharedRatio)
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
        if (sharedRatio) {
            unitSlow = 5 * draw(6, 16);
            unitFast = unitSlow * 2 / 5;
        }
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

// Slack of every term under the ratio model, with each movable sink at the
// given own shift of the reference scene
std::vector<double> termValues(const Model& model, const Relaxation& relaxation, const std::vector<Time>& shift)
{
    int scenes = model.scenes;
    std::vector<double> values(model.terms.size());
    auto shiftOf = [&](int position, int scene) {
        double total = 0;
        if (position < 0 || model.groupAt[position] < 0)
            return total;
        for (int m : model.chain[model.groupAt[position]])
            total += relaxation.ratio[m * scenes + scene] * static_cast<double>(shift[m]);
        return total;
    };
    for (std::size_t t = 0; t < model.terms.size(); ++t) {
        const Term& term = model.terms[t];
        values[t] = static_cast<double>(term.base) + shiftOf(term.x, term.scene) - shiftOf(term.y, term.scene);
    }
    return values;
}

// Largest amount by which a hard bound is broken
double worstBreak(const Model& model, const std::vector<double>& values)
{
    double worst = 0;
    for (const Check& check : model.checks) {
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            double excess = check.kind == CheckKind::Endpoint ? static_cast<double>(check.bound) - values[t]
                                                              : std::abs(values[t]) - static_cast<double>(check.limit);
            worst = std::max(worst, excess);
        }
    }
    return worst;
}

double costOf(const Model& model, const std::vector<double>& values)
{
    double cost = 0;
    for (const Check& check : model.checks) {
        if (check.kind != CheckKind::Endpoint || check.weight == 0)
            continue;
        double slack = values[check.termBegin];
        for (int t = check.termBegin + 1; t < check.termEnd; ++t)
            slack = std::min(slack, values[t]);
        cost += check.weight * std::max(0.0, -slack);
    }
    return cost;
}

}  // namespace

int main()
{
    int failures = 0;
    int brokenBlocks = 0;
    const int instances = 150;
    std::printf("selftest: relaxation against the ratio model and brute force on %d blocks\n", instances);
    for (unsigned seed = 1; seed <= static_cast<unsigned>(instances); ++seed) {
        bool shared = seed % 2 == 0;
        Instance instance = makeInstance(seed, shared);
        std::string snapshotPath = "selftest_snapshot.txt", referencePath = "selftest_reference.txt";
        save(snapshotPath, instance.snapshot);
        save(referencePath, instance.reference);
        Snapshot snapshot = readSnapshot(snapshotPath);
        Reference reference = readReference(referencePath, snapshot);
        Model model = buildModel(snapshot, reference, 4);
        Relaxation relaxation = relax(model);
        int movables = model.movableCount();

        // Check the relaxed shifts against every hard bound of the ratio model
        std::vector<double> values = termValues(model, relaxation, relaxation.shift);
        double worst = worstBreak(model, values);
        if (relaxation.broken > 0)
            ++brokenBlocks;
        if ((relaxation.broken == 0 && worst > 0.01 * kTimeScale) || (shared && relaxation.broken > 0)) {
            std::printf("selftest: block %u: relaxed shifts break a hard bound by %.3f ps (%d left broken)\n", seed,
                        worst / kTimeScale, relaxation.broken);
            ++failures;
            continue;
        }

        // With a shared ratio the relaxed cost is exact, and no edit
        // combination within the bounds costs less than the optimum
        if (shared) {
            double relaxedCost = costOf(model, values);
            double tolerance = 0.05 * kTimeScale;
            double best = -1;
            std::vector<int> pick(movables, -1);
            std::vector<Time> shift(movables, 0);
            while (true) {
                for (int m = 0; m < movables; ++m)
                    shift[m] = model.own(pick[m], relaxation.scene);
                std::vector<double> discrete = termValues(model, relaxation, shift);
                double cost = costOf(model, discrete);
                if (worstBreak(model, discrete) == 0 && (best < 0 || cost < best))
                    best = cost;
                int m = 0;
                while (m < movables) {
                    const std::vector<int>& options = model.options[m];
                    auto at = std::find(options.begin(), options.end(), pick[m]);
                    if (pick[m] < 0 && !options.empty()) {
                        pick[m] = options.front();
                        break;
                    }
                    if (pick[m] >= 0 && at + 1 != options.end()) {
                        pick[m] = *(at + 1);
                        break;
                    }
                    pick[m] = -1;
                    ++m;
                }
                if (m == movables)
                    break;
            }
            double optimum = static_cast<double>(relaxation.optimum);
            if (std::abs(relaxedCost - static_cast<double>(relaxation.cost)) > tolerance ||
                optimum > relaxedCost + tolerance || optimum > best + tolerance) {
                std::printf("selftest: block %u: relaxed cost %.3f ps (reported %.3f, optimum %.3f), best edit "
                            "combination %.3f ps\n",
                            seed, relaxedCost / kTimeScale, static_cast<double>(relaxation.cost) / kTimeScale,
                            optimum / kTimeScale, best / kTimeScale);
                ++failures;
                continue;
            }
        }

        // Check that the search ends feasible and agrees with a full recount
        Search search(model);
        search.verifyCache(true);
        search.start(chooseEdits(model, relaxation, seed % 4 < 2 ? Snap::Nearest : Snap::Outward));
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
    std::printf("selftest: %d blocks left a bound broken after the last round\n", brokenBlocks);
    std::printf("selftest: %d of %d blocks failed\n", failures, instances);
    return failures == 0 ? 0 : 1;
}
