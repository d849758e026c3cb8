// Exact check and local search
#pragma once

#include <unordered_map>
#include <vector>

#include "model.hpp"

namespace qskew {

// Shifts that changing one sink from edit old to edit (-1 for none) makes,
// each over a range of positions in one scene
void editUpdates(const Model& model, int movable, int old, int edit, std::vector<Update>& out);

struct Change {
    Load overload = 0;
    Time violation = 0;
    Time cost = 0;
    int padEndpoints = 0;
    double area = 0.0;
};

struct SearchStats {
    int startBroken = 0;
    int startOverloaded = 0;
    Time startViolation = 0;
    int repairMoves = 0;
    int retreatMoves = 0;
    int improveMoves = 0;
    int areaDrops = 0;
    int areaRetreats = 0;
};

class Search {
public:
    explicit Search(const Model& model);

    void start(const std::vector<int>& choice);
    void repair(const std::vector<int>* caps = nullptr);
    void improve();
    void meetArea();

    Time violation() const { return violation_; }
    // Load above the rows' limits, summed over the nets
    Load overload() const { return overload_; }
    bool feasible() const { return violation_ == 0 && overload_ == 0; }
    Time cost() const { return cost_; }
    double area() const;
    int padEndpoints() const { return padEndpoints_; }
    int brokenCount() const;
    const std::vector<int>& choice() const { return choice_; }
    Time slack(int check) const { return slack_[check]; }
    Time value(int term) const { return value_[term]; }
    Time slackBeforeArea(int check) const { return beforeArea_.empty() ? slack_[check] : beforeArea_[check]; }
    const SearchStats& stats() const { return stats_; }

    // Shift of every sink, by scene and position, recomputed from the choice,
    // and the added load of every load row
    std::vector<std::vector<Time>> shifts() const;
    std::vector<Load> loads() const;
    bool consistent() const;

    // Evaluate every candidate afresh and compare it with the cached outcome
    void verifyCache(bool enabled) { verifyCache_ = enabled; }

private:
    // Terms with exactly one side inside a range of positions, with the sign
    // that a shift of the range gives them, by scene
    struct Crossing {
        std::vector<std::vector<std::pair<int, int>>> byScene;
    };

    struct Candidate {
        int movable = -1;
        int edit = -1;
    };

    // Outcome of a candidate move, valid until a move changes a check that
    // it reads, changes its own sink, or changes a sink whose edits a move
    // pairs with its own. Register averages are left out and
    // weighed at each look-up, because nearly every move shifts them.
    struct Outcome {
        bool valid = false;
        unsigned generation = 0;
        Time violation = 0;
        Time cost = 0;
        int padEndpoints = 0;
        std::vector<std::pair<int, Time>> averages;
        std::vector<int> keys;
    };

    void movesOf(int movable, bool towardZero, bool alternatives, std::vector<Candidate>& out) const;
    void updatesFor(int movable, int edit, std::vector<Update>& out) const;
    Load overloadChange(int movable, int edit);
    Change evaluate(const std::vector<Update>& updates, bool apply);
    Change tryMove(const Candidate& candidate);
    void applyMove(const Candidate& candidate);
    void recount();
    const Crossing& crossing(int begin, int end);
    int slotOf(const Candidate& candidate) const;
    void forget(int slot);
    void resetCache();

    Time checkViolation(const Check& check, Time slack) const;
    Time checkCost(const Check& check, Time slack) const;
    Time averageViolation(const AverageCheck& average, Time sum) const;
    Load rowOverload(int row, Load sum) const;

    const Model& model_;
    std::vector<int> choice_;
    std::vector<Time> value_;
    std::vector<Time> slack_;
    std::vector<Time> sum_;
    std::vector<int> padCount_;
    std::vector<Load> loadSum_;
    Load overload_ = 0;
    Time violation_ = 0;
    Time cost_ = 0;
    int padEndpoints_ = 0;
    std::vector<Time> beforeArea_;
    SearchStats stats_;

    // Scratch for one evaluation
    std::vector<Time> termDelta_;
    std::vector<int> termStamp_;
    std::vector<int> averageStamp_;
    std::vector<int> endpointStamp_;
    std::vector<int> averageIndex_;
    std::vector<int> touchedTerms_;
    std::vector<int> checkStamp_;
    std::vector<int> touchedChecks_;
    std::vector<Time> sumDelta_;
    std::vector<int> touchedAverages_;
    std::vector<int> padDelta_;
    std::vector<int> touchedEndpoints_;
    std::vector<Update> updates_;
    std::vector<Load> loadDelta_;
    std::vector<int> touchedRows_;
    std::unordered_map<long long, Crossing> crossings_;
    std::vector<int> keyStamp_;
    std::vector<int> touchedKeys_;
    std::vector<std::pair<int, Time>> averageDeltas_;

    // Cached outcomes by slot, and the slots that read each endpoint or limit check
    std::vector<Outcome> outcomes_;
    std::vector<std::vector<std::pair<int, unsigned>>> watchers_;
    long long watcherEntries_ = 0;
    long long liveEntries_ = 0;
    unsigned generation_ = 0;
    bool verifyCache_ = false;
    int stamp_ = 0;
};

}  // namespace qskew
