// qskew command line
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <map>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "program.hpp"
#include "relax.hpp"
#include "search.hpp"
#include "snapshot.hpp"
#include "synth.hpp"
#include "unfixed.hpp"
#include "writers.hpp"

namespace {

using namespace qskew;

class UsageError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

#ifndef QSKEW_VERSION
#define QSKEW_VERSION "unknown"
#endif

// Limit the integer program to 16 of the solver's deterministic seconds.
// With the move products of the full packet buffer's tree pass, 4 left it
// at its hint; 16 took about 260 s beside three full-size routing runs.
constexpr double kProgramEffort = 16.0;

const char* kUsage =
    "usage: qskew version\n"
    "       qskew solve --snapshot FILE --reference FILE --changes FILE\n"
    "                   --predict FILE --report FILE [--exclude FILE] [--max-steps N] [--quiet]\n"
    "       qskew synth-snapshot --snapshot FILE --reference FILE [--sinks N] [--movable N]\n"
    "                   [--edits N] [--scenes N] [--arcs N] [--seed N] [--pass tree|route]\n";

std::map<std::string, std::string> parseOptions(int argc, char** argv, const std::vector<std::string>& valued,
                                                const std::vector<std::string>& flags)
{
    std::map<std::string, std::string> options;
    for (int i = 2; i < argc; ++i) {
        std::string name = argv[i];
        if (std::find(flags.begin(), flags.end(), name) != flags.end()) {
            options[name] = "1";
            continue;
        }
        if (std::find(valued.begin(), valued.end(), name) == valued.end())
            throw UsageError("unknown option " + name);
        if (i + 1 >= argc)
            throw UsageError("option " + name + " needs a value");
        options[name] = argv[++i];
    }
    return options;
}

long long integerOption(const std::map<std::string, std::string>& options, const std::string& name,
                        long long fallback, long long lowest)
{
    auto found = options.find(name);
    if (found == options.end())
        return fallback;
    long long value;
    if (!parseInteger(found->second, value) || value < lowest)
        throw UsageError("bad value for " + name + ": " + found->second);
    return value;
}

std::string required(const std::map<std::string, std::string>& options, const std::string& name)
{
    auto found = options.find(name);
    if (found == options.end())
        throw UsageError("missing " + name);
    return found->second;
}

std::string ps(Time value)
{
    return formatTime(value);
}

int solve(int argc, char** argv)
{
    auto options = parseOptions(argc, argv,
                                {"--snapshot", "--reference", "--changes", "--predict", "--report", "--exclude",
                                 "--max-steps"},
                                {"--quiet"});
    OutputPaths outputs{required(options, "--changes"), required(options, "--predict"),
                        required(options, "--report")};
    std::string snapshotPath = required(options, "--snapshot");
    std::string referencePath = required(options, "--reference");
    long long maxSteps = integerOption(options, "--max-steps", 4, 0);
    if (maxSteps > 1000)
        throw UsageError("--max-steps is at most 1000");
    bool quiet = options.count("--quiet") > 0;
    auto began = std::chrono::steady_clock::now();
    auto say = [&](const std::string& text) {
        if (!quiet)
            std::fprintf(stderr, "qskew: %s\n", text.c_str());
    };

    say(std::string("quinag-skew ") + QSKEW_VERSION);

    // Read inputs
    Snapshot snapshot = readSnapshot(snapshotPath);
    Reference reference = readReference(referencePath, snapshot);
    std::vector<std::string> exclusions;
    if (options.count("--exclude"))
        exclusions = readExclusions(options["--exclude"], snapshot);

    // Drop the edits that hold an excluded name
    std::vector<int> matched;
    std::vector<char> excluded = excludedEdits(snapshot, exclusions, matched);
    for (std::size_t i = 0; i < exclusions.size(); ++i)
        say("exclude " + exclusions[i] + ": " +
            (matched[i] == 0 ? std::string("matches no edit")
                             : "drops " + std::to_string(matched[i]) + (matched[i] == 1 ? " edit" : " edits")));

    Model model = buildModel(snapshot, reference, static_cast<int>(maxSteps), excluded);
    int usable = 0;
    int dropped[9] = {0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (EditStatus status : model.status) {
        ++dropped[static_cast<int>(status)];
        usable += status == EditStatus::Usable ? 1 : 0;
    }
    say("read " + std::to_string(snapshot.sinks.size()) + " sinks, " + std::to_string(model.movableCount()) +
        " movable, " + std::to_string(snapshot.edits.size()) + " edits (" + std::to_string(usable) + " usable), " +
        std::to_string(snapshot.scenes.size()) + " scenes, " + std::to_string(snapshot.arcs.size()) + " arcs");
    if (usable < static_cast<int>(snapshot.edits.size()))
        say("edits never chosen: " + std::to_string(dropped[1]) + " over slew, " + std::to_string(dropped[2]) +
            " over load, " + std::to_string(dropped[3]) + " beyond max steps, " + std::to_string(dropped[4]) +
            " in a keepout, " + std::to_string(dropped[5]) + " touching dont-touch or fixed cells, " +
            std::to_string(dropped[6]) + " tapping across a gate, mux or divider, " + std::to_string(dropped[7]) +
            " changing a driver that other sinks share, " + std::to_string(dropped[8]) + " excluded");
    int interactions = 0;
    for (const auto& list : model.interactions)
        interactions += static_cast<int>(list.size());
    if (!model.loadRows.empty() || interactions > 0)
        say(std::to_string(model.loadRows.size()) + " clock nets whose load the edits change, " +
            std::to_string(interactions) + " pairs of a move and an edit whose side shifts it changes");

    // Relax in ps of the reference scene and solve exactly
    Relaxation relaxation = relax(model);
    Time relaxedShift = 0;
    for (Time shift : relaxation.shift)
        relaxedShift += shift < 0 ? -shift : shift;
    say("relaxation at " + snapshot.scenes[relaxation.scene].name + ": " + std::to_string(relaxation.nodes) +
        " nodes, " + std::to_string(relaxation.arcs) + " arcs, optimum " + ps(relaxation.optimum) + " ps, kept cost " + ps(relaxation.cost) + " ps, shifts " +
        ps(relaxedShift) + " ps in all; " + std::to_string(relaxation.rounds) + " rounds, " +
        std::to_string(relaxation.tightened) + " bounds tightened, " + std::to_string(relaxation.broken) +
        " left broken in the ratio model");

    // Check each snap exactly, repair, improve and meet the area budget
    Search nearest(model), outward(model);
    for (auto [search, snap, name] : {std::make_tuple(&nearest, Snap::Nearest, "nearest"),
                                      std::make_tuple(&outward, Snap::Outward, "outward")}) {
        search->start(chooseEdits(model, relaxation, snap));
        Time snappedCost = search->cost();
        search->repair();
        search->improve();
        search->meetArea();
        const SearchStats& stats = search->stats();
        std::string overloaded = stats.startOverloaded == 0
                                     ? std::string()
                                     : ", " + std::to_string(stats.startOverloaded) + " nets over their load limits";
        say(std::string(name) + " snap: exact check " + std::to_string(stats.startBroken) + " broken by " +
            ps(stats.startViolation) + " ps" + overloaded + ", cost " + ps(snappedCost) + " ps; repaired in " +
            std::to_string(stats.repairMoves) + " moves and " + std::to_string(stats.retreatMoves) +
            " retreats, improved in " + std::to_string(stats.improveMoves) + " moves, area budget dropped " +
            std::to_string(stats.areaDrops + stats.areaRetreats) + " steps, cost " + ps(search->cost()) + " ps");
    }

    // Search from the start as well, so the result is never worse than no edit
    Search unmoved(model);
    unmoved.start(std::vector<int>(model.movableCount(), -1));
    Time startCost = unmoved.cost();
    unmoved.improve();
    unmoved.meetArea();
    say("start cost " + ps(startCost) + " ps; search from the start reaches " + ps(unmoved.cost()) + " ps");

    // Solve the integer program from the best search so far, and run the
    // local search from its choice
    const Search* best = nullptr;
    for (const Search* result : {&outward, &nearest, &unmoved})
        if (!best || result->cost() < best->cost() || (result->cost() == best->cost() && result->area() < best->area()))
            best = result;
    auto programBegan = std::chrono::steady_clock::now();
    IntegerProgram program(model);
    ProgramSize size = program.size();
    say("integer program: " + std::to_string(size.variables) + " edits, " + std::to_string(size.rows) +
        " hard rows, " + std::to_string(size.costRows) + " cost rows, " + std::to_string(size.padRows) +
        " pad rows, " + std::to_string(size.neverBinding) + " bounds that no choice can break");
    if (size.loadRows > 0 || size.products > 0)
        say("integer program: " + std::to_string(size.loadRows) + " load rows, " + std::to_string(size.products) +
            " products of a move and an edit whose side shifts it changes");
    ProgramResult solved = program.solve(best->choice(), kProgramEffort);
    Search exact(model);
    exact.start(solved.choice);
    if (!exact.feasible())
        throw std::logic_error("the integer program's choice breaks a hard constraint");
    if (exact.cost() != solved.cost)
        throw std::logic_error("the integer program's cost differs from the exact check");
    exact.improve();
    exact.meetArea();
    char line[200];
    std::snprintf(line, sizeof line, "%s, cost %s ps, bound %s ps; local search to %s ps; %.2f s",
                  solved.optimal ? "optimal" : "stopped at its work limit", ps(solved.cost).c_str(),
                  ps(solved.bound).c_str(), ps(exact.cost()).c_str(),
                  std::chrono::duration<double>(std::chrono::steady_clock::now() - programBegan).count());
    say(std::string("integer program from ") + ps(best->cost()) + " ps: " + line);

    // Keep the cheapest result, then the smallest area, then the first found
    const Search* kept = nullptr;
    for (const Search* result : {&outward, &nearest, &unmoved, &exact}) {
        if (!result->feasible())
            throw std::logic_error("search ended with a broken hard constraint");
        if (!result->consistent())
            throw std::logic_error("incremental slack differs from a full recount");
        if (!kept || result->cost() < kept->cost() ||
            (result->cost() == kept->cost() && result->area() < kept->area()))
            kept = result;
    }

    // Keep no edit unless the edits lower the cost, so an edit that only saves
    // area never moves a sink that other endpoints see
    Search untouched(model);
    untouched.start(std::vector<int>(model.movableCount(), -1));
    if (!untouched.feasible())
        throw std::logic_error("the start breaks a hard constraint");
    if (kept->cost() >= untouched.cost())
        kept = &untouched;
    const Search& search = *kept;

    // Explain what stays below its bar. A search that dropped steps for the
    // area budget shows what the budget cost, even when it was not kept.
    std::vector<Time> beforeArea(model.checks.size());
    for (int i = 0; i < static_cast<int>(model.checks.size()); ++i)
        beforeArea[i] = search.slack(i);
    for (const Search* result : {&outward, &nearest, &unmoved, &exact}) {
        const SearchStats& stats = result->stats();
        if (stats.areaDrops + stats.areaRetreats == 0)
            continue;
        for (int i = 0; i < static_cast<int>(model.checks.size()); ++i)
            beforeArea[i] = std::max(beforeArea[i], result->slackBeforeArea(i));
    }

    // Solve again without the budget where the budget may have kept an edit
    // out, since the program meets it without dropping a step
    double largest = 0;
    for (std::size_t edit = 0; edit < snapshot.edits.size(); ++edit)
        largest = std::max(largest, model.area(static_cast<int>(edit)));
    if (search.area() + largest + snapshot.limits.holdPadArea > snapshot.limits.areaBudget) {
        ProgramResult unlimited = program.solve(search.choice(), kProgramEffort, false);
        Search unbudgeted(model);
        unbudgeted.start(unlimited.choice);
        if (unbudgeted.feasible() && unbudgeted.cost() < search.cost()) {
            for (int i = 0; i < static_cast<int>(model.checks.size()); ++i)
                beforeArea[i] = std::max(beforeArea[i], unbudgeted.slack(i));
            say("integer program without the area budget: cost " + ps(unbudgeted.cost()) + " ps, area " +
                std::to_string(unbudgeted.area()) + " um2");
        }
    }
    std::vector<Unfixed> unfixed = findUnfixed(model, buildGraph(model, true), search, beforeArea);
    std::map<std::string, int> causes;
    for (const Unfixed& entry : unfixed)
        ++causes[entry.cause];
    std::string summary;
    for (const auto& [cause, count] : causes)
        summary += " " + cause + " " + std::to_string(count);
    int moved = 0;
    for (int edit : search.choice())
        moved += edit >= 0 ? 1 : 0;
    char area[64];
    std::snprintf(area, sizeof area, "%.4f um2 of %.4f with %d hold pads", search.area(), snapshot.limits.areaBudget,
                  search.padEndpoints());
    say("final cost " + ps(search.cost()) + " ps, " + std::to_string(moved) + " sinks moved, area " + area +
        ", " + std::to_string(unfixed.size()) + " unfixed" + (summary.empty() ? "" : " (" + summary.substr(1) + ")"));

    writeOutputs(model, search, unfixed, outputs);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - began).count();
    char done[64];
    std::snprintf(done, sizeof done, "done in %.2f s", seconds);
    say(done);
    return 0;
}

int synth(int argc, char** argv)
{
    auto options = parseOptions(argc, argv,
                                {"--snapshot", "--reference", "--sinks", "--movable", "--edits", "--scenes",
                                 "--arcs", "--seed", "--pass"},
                                {});
    SynthOptions synth;
    synth.snapshotPath = required(options, "--snapshot");
    synth.referencePath = required(options, "--reference");
    synth.sinks = static_cast<int>(integerOption(options, "--sinks", synth.sinks, 10));
    synth.movable = static_cast<int>(integerOption(options, "--movable", synth.movable, 1));
    synth.edits = static_cast<int>(integerOption(options, "--edits", synth.edits, 1));
    synth.scenes = static_cast<int>(integerOption(options, "--scenes", synth.scenes, 1));
    synth.arcs = static_cast<int>(integerOption(options, "--arcs", synth.arcs, 1));
    synth.seed = static_cast<unsigned long long>(integerOption(options, "--seed", 1, 0));
    if (options.count("--pass")) {
        std::string pass = options["--pass"];
        if (pass != "tree" && pass != "route")
            throw UsageError("--pass must be tree or route");
        synth.tree = pass == "tree";
    }
    if (synth.scenes > 6)
        throw UsageError("--scenes is at most 6");
    if (synth.movable * 20 > synth.sinks)
        throw UsageError("--sinks must be at least 20 times --movable");
    writeSynthetic(synth);
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        if (argc < 2)
            throw UsageError("missing subcommand");
        std::string command = argv[1];
        if (command == "version" || command == "--version") {
            std::printf("quinag-skew %s\n", QSKEW_VERSION);
            return 0;
        }
        if (command == "solve")
            return solve(argc, argv);
        if (command == "synth-snapshot")
            return synth(argc, argv);
        throw UsageError("unknown subcommand " + command);
    } catch (const UsageError& error) {
        std::fprintf(stderr, "qskew: %s\n%s", error.what(), kUsage);
        return 1;
    } catch (const InputError& error) {
        std::fprintf(stderr, "%s\n", error.what());
        return 1;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "qskew: internal error: %s\n", error.what());
        return 2;
    }
}
