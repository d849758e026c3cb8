// Exact check and local search
#include "search.hpp"

#include <algorithm>
#include <stdexcept>
#include <tuple>

namespace qskew {

namespace {

Time magnitude(Time value)
{
    return value < 0 ? -value : value;
}

// Candidates are compared on a key and then on their order of discovery, so
// the result never depends on anything but the input.
template <typename Key>
struct Best {
    bool found = false;
    Key key{};
    int movable = -1;
    int edit = -1;

    void offer(const Key& candidate, int m, int e)
    {
        if (!found || candidate < key) {
            found = true;
            key = candidate;
            movable = m;
            edit = e;
        }
    }
};

}  // namespace

Search::Search(const Model& model) : model_(model)
{
    termDelta_.assign(model.terms.size(), 0);
    termStamp_.assign(model.terms.size(), 0);
    checkStamp_.assign(model.checks.size(), 0);
    sumDelta_.assign(model.averages.size(), 0);
    averageStamp_.assign(model.averages.size(), 0);
    padDelta_.assign(model.snapshot->endpoints.size(), 0);
    endpointStamp_.assign(model.snapshot->endpoints.size(), 0);
    keyStamp_.assign(model.snapshot->endpoints.size() + model.checks.size(), 0);
    watchers_.assign(keyStamp_.size(), {});
    outcomes_.assign(model.snapshot->edits.size() + model.movableSink.size(), Outcome());
    loadDelta_.assign(model.loadRows.size(), 0);
    averageIndex_.assign(model.registersBefore.size() * model.scenes, -1);
    for (std::size_t a = 0; a < model.averages.size(); ++a)
        averageIndex_[model.averages[a].clock * model.scenes + model.averages[a].scene] = static_cast<int>(a);
}

Time Search::checkViolation(const Check& check, Time slack) const
{
    if (check.kind == CheckKind::Endpoint)
        return std::max<Time>(0, check.bound - slack);
    return std::max<Time>(0, magnitude(slack) - check.limit);
}

Time Search::checkCost(const Check& check, Time slack) const
{
    if (check.kind != CheckKind::Endpoint || check.weight == 0 || slack >= 0)
        return 0;
    return -slack * check.weight;
}

Time Search::averageViolation(const AverageCheck& average, Time sum) const
{
    Time excess = magnitude(sum) - average.limit * average.count;
    if (excess <= 0)
        return 0;
    return (excess + average.count - 1) / average.count;
}

Load Search::rowOverload(int row, Load sum) const
{
    const LoadRow& limit = model_.loadRows[row];
    return sum > limit.high ? sum - limit.high : sum < limit.low ? limit.low - sum : 0;
}

std::vector<Load> Search::loads() const
{
    std::vector<Load> sum(model_.loadRows.size(), 0);
    for (int edit : choice_)
        if (edit >= 0)
            for (auto [row, load] : model_.loads[edit])
                sum[row] += load;
    return sum;
}

std::vector<std::vector<Time>> Search::shifts() const
{
    const Snapshot& s = *model_.snapshot;
    int scenes = model_.scenes;
    int sinks = model_.sinkCount();
    std::vector<std::vector<Time>> shift(scenes, std::vector<Time>(sinks + 1, 0));

    for (int m = 0; m < model_.movableCount(); ++m) {
        int edit = choice_[m];
        if (edit < 0)
            continue;
        for (int c = 0; c < scenes; ++c) {
            shift[c][model_.subBegin[m]] += s.edits[edit].delay[c];
            shift[c][model_.subEnd[m]] -= s.edits[edit].delay[c];
        }
        for (const SideShift& side : s.edits[edit].sides) {
            int begin = model_.netBegin[side.net];
            int end = model_.netEnd[side.net];
            int own = model_.subBegin[m];
            int ownEnd = model_.subEnd[m];
            auto add = [&](int from, int to) {
                if (from < to) {
                    shift[side.scene][from] += side.shift;
                    shift[side.scene][to] -= side.shift;
                }
            };
            if (ownEnd <= begin || own >= end) {
                add(begin, end);
            } else {
                add(begin, std::max(begin, own));
                add(std::min(end, ownEnd), end);
            }
        }

        // Correct the side shifts that a moved sink no longer or newly sees
        for (const Interaction& interaction : model_.interactions[edit]) {
            int other = model_.movableOf[s.edits[interaction.edit].sink];
            if (choice_[other] != interaction.edit)
                continue;
            for (const Update& update : interaction.updates) {
                shift[update.scene][update.begin] += update.delta;
                shift[update.scene][update.end] -= update.delta;
            }
        }
    }
    for (int c = 0; c < scenes; ++c) {
        for (int pos = 1; pos <= sinks; ++pos)
            shift[c][pos] += shift[c][pos - 1];
        shift[c].pop_back();
    }
    return shift;
}

void Search::start(const std::vector<int>& choice)
{
    choice_ = choice;
    resetCache();
    std::vector<std::vector<Time>> shift = shifts();

    value_.resize(model_.terms.size());
    for (std::size_t t = 0; t < model_.terms.size(); ++t) {
        const Term& term = model_.terms[t];
        Time x = term.x < 0 ? 0 : shift[term.scene][term.x];
        Time y = term.y < 0 ? 0 : shift[term.scene][term.y];
        value_[t] = term.base + x - y;
    }
    recount();

    loadSum_ = loads();
    overload_ = 0;
    for (int row = 0; row < static_cast<int>(loadSum_.size()); ++row)
        overload_ += rowOverload(row, loadSum_[row]);

    sum_.assign(model_.averages.size(), 0);
    for (std::size_t a = 0; a < model_.averages.size(); ++a) {
        const AverageCheck& average = model_.averages[a];
        const std::vector<int>& before = model_.registersBefore[average.clock];
        for (int pos = 0; pos < model_.sinkCount(); ++pos)
            if (before[pos + 1] != before[pos])
                sum_[a] += shift[average.scene][pos];
        violation_ += averageViolation(average, sum_[a]);
    }
    stats_.startBroken = brokenCount();
    stats_.startOverloaded = 0;
    for (int row = 0; row < static_cast<int>(loadSum_.size()); ++row)
        stats_.startOverloaded += rowOverload(row, loadSum_[row]) > 0 ? 1 : 0;
    stats_.startViolation = violation_;
}

void Search::recount()
{
    slack_.assign(model_.checks.size(), 0);
    padCount_.assign(model_.snapshot->endpoints.size(), 0);
    violation_ = 0;
    cost_ = 0;
    padEndpoints_ = 0;
    for (std::size_t i = 0; i < model_.checks.size(); ++i) {
        const Check& check = model_.checks[i];
        Time slack = value_[check.termBegin];
        for (int t = check.termBegin + 1; t < check.termEnd; ++t)
            slack = std::min(slack, value_[t]);
        slack_[i] = slack;
        violation_ += checkViolation(check, slack);
        cost_ += checkCost(check, slack);
        if (check.padBound != kNoTime && slack < check.padBound)
            if (padCount_[check.endpoint]++ == 0)
                ++padEndpoints_;
    }
}

int Search::brokenCount() const
{
    int broken = 0;
    for (std::size_t i = 0; i < model_.checks.size(); ++i)
        if (checkViolation(model_.checks[i], slack_[i]) > 0)
            ++broken;
    for (std::size_t a = 0; a < model_.averages.size(); ++a)
        if (averageViolation(model_.averages[a], sum_[a]) > 0)
            ++broken;
    return broken;
}

double Search::area() const
{
    double total = 0.0;
    for (int m = 0; m < model_.movableCount(); ++m)
        total += model_.area(choice_[m]);
    return total + model_.snapshot->limits.holdPadArea * padEndpoints_;
}

bool Search::consistent() const
{
    Search fresh(model_);
    fresh.start(choice_);
    return fresh.value_ == value_ && fresh.slack_ == slack_ && fresh.sum_ == sum_ && fresh.loadSum_ == loadSum_ &&
           fresh.overload_ == overload_ && fresh.violation_ == violation_ && fresh.cost_ == cost_ &&
           fresh.padEndpoints_ == padEndpoints_;
}

void editUpdates(const Model& model, int movable, int old, int edit, std::vector<Update>& out)
{
    out.clear();
    const Snapshot& s = *model.snapshot;
    int own = model.subBegin[movable];
    int ownEnd = model.subEnd[movable];

    for (int c = 0; c < model.scenes; ++c) {
        Time delta = model.own(edit, c) - model.own(old, c);
        if (delta != 0)
            out.push_back({c, own, ownEnd, delta});
    }

    // Shift a net's subtree less the edited sink's own as the net, then the
    // own subtree back, so that only whole subtrees ever need crossing lists
    auto addSides = [&](int e, Time sign) {
        if (e < 0)
            return;
        for (const SideShift& side : s.edits[e].sides) {
            int begin = model.netBegin[side.net];
            int end = model.netEnd[side.net];
            Time delta = sign * side.shift;
            if (ownEnd <= begin || own >= end) {
                out.push_back({side.scene, begin, end, delta});
            } else if (begin < own || ownEnd < end) {
                out.push_back({side.scene, begin, end, delta});
                out.push_back({side.scene, std::max(begin, own), std::min(end, ownEnd), -delta});
            }
        }
    };
    addSides(old, -1);
    addSides(edit, 1);
}

void Search::updatesFor(int movable, int edit, std::vector<Update>& out) const
{
    const Snapshot& s = *model_.snapshot;
    int old = choice_[movable];
    editUpdates(model_, movable, old, edit, out);

    auto add = [&](const Interaction& interaction, Time sign) {
        for (const Update& update : interaction.updates)
            out.push_back({update.scene, update.begin, update.end, sign * update.delta});
    };

    // Pair this sink's move with the other chosen edits
    auto ownMove = [&](int e, Time sign) {
        if (e < 0)
            return;
        for (const Interaction& interaction : model_.interactions[e])
            if (choice_[model_.movableOf[s.edits[interaction.edit].sink]] == interaction.edit)
                add(interaction, sign);
    };
    ownMove(old, -1);
    ownMove(edit, 1);

    // Pair the other chosen moves with this sink's edit
    auto reached = [&](int e, Time sign) {
        if (e < 0)
            return;
        for (auto [move, index] : model_.reachedBy[e]) {
            int other = model_.movableOf[s.edits[move].sink];
            if (other != movable && choice_[other] == move)
                add(model_.interactions[move][index], sign);
        }
    };
    reached(old, -1);
    reached(edit, 1);
}

Load Search::overloadChange(int movable, int edit)
{
    touchedRows_.clear();
    auto spread = [&](int e, Load sign) {
        if (e < 0)
            return;
        for (auto [row, load] : model_.loads[e]) {
            touchedRows_.push_back(row);
            loadDelta_[row] += sign * load;
        }
    };
    spread(choice_[movable], -1);
    spread(edit, 1);

    std::sort(touchedRows_.begin(), touchedRows_.end());
    touchedRows_.erase(std::unique(touchedRows_.begin(), touchedRows_.end()), touchedRows_.end());
    Load change = 0;
    for (int row : touchedRows_) {
        change += rowOverload(row, loadSum_[row] + loadDelta_[row]) - rowOverload(row, loadSum_[row]);
        loadDelta_[row] = 0;
    }
    return change;
}

const Search::Crossing& Search::crossing(int begin, int end)
{
    long long key = static_cast<long long>(begin) * (model_.sinkCount() + 1) + end;
    auto found = crossings_.find(key);
    if (found != crossings_.end())
        return found->second;

    Crossing crossing;
    crossing.byScene.resize(model_.scenes);
    auto inside = [&](int position) { return position >= begin && position < end; };
    for (int c = 0; c < model_.scenes; ++c) {
        std::vector<std::pair<int, int>>& list = crossing.byScene[c];
        for (int i = model_.byXOffset[c][begin]; i < model_.byXOffset[c][end]; ++i) {
            int t = model_.byX[c][i];
            if (!inside(model_.terms[t].y))
                list.push_back({t, 1});
        }
        for (int i = model_.byYOffset[c][begin]; i < model_.byYOffset[c][end]; ++i) {
            int t = model_.byY[c][i];
            if (!inside(model_.terms[t].x))
                list.push_back({t, -1});
        }
        std::sort(list.begin(), list.end());
    }
    return crossings_.emplace(key, std::move(crossing)).first->second;
}

Change Search::evaluate(const std::vector<Update>& updates, bool apply)
{
    ++stamp_;
    touchedTerms_.clear();
    touchedChecks_.clear();
    touchedAverages_.clear();
    touchedEndpoints_.clear();

    // Spread each update over the terms it moves
    int clocks = static_cast<int>(model_.registersBefore.size());
    for (const Update& update : updates) {
        if (update.begin >= update.end || update.delta == 0)
            continue;
        int c = update.scene;
        for (auto [t, sign] : crossing(update.begin, update.end).byScene[c]) {
            if (termStamp_[t] != stamp_) {
                termStamp_[t] = stamp_;
                touchedTerms_.push_back(t);
            }
            termDelta_[t] += sign * update.delta;
        }
        for (int k = 0; k < clocks; ++k) {
            int a = averageIndex_[k * model_.scenes + c];
            if (a < 0)
                continue;
            const std::vector<int>& before = model_.registersBefore[k];
            int count = before[update.end] - before[update.begin];
            if (count == 0)
                continue;
            if (averageStamp_[a] != stamp_) {
                averageStamp_[a] = stamp_;
                touchedAverages_.push_back(a);
            }
            sumDelta_[a] += update.delta * count;
        }
    }

    touchedKeys_.clear();
    int endpoints = static_cast<int>(model_.snapshot->endpoints.size());
    for (int t : touchedTerms_) {
        if (termDelta_[t] == 0)
            continue;
        int check = model_.terms[t].check;
        if (checkStamp_[check] != stamp_) {
            checkStamp_[check] = stamp_;
            touchedChecks_.push_back(check);
            const Check& touched = model_.checks[check];
            int key = touched.kind == CheckKind::Endpoint ? touched.endpoint : endpoints + check;
            if (keyStamp_[key] != stamp_) {
                keyStamp_[key] = stamp_;
                touchedKeys_.push_back(key);
            }
        }
    }

    // Weigh the touched checks
    Change change;
    for (int i : touchedChecks_) {
        const Check& check = model_.checks[i];
        Time slack = value_[check.termBegin] + termDelta_[check.termBegin];
        for (int t = check.termBegin + 1; t < check.termEnd; ++t)
            slack = std::min(slack, value_[t] + termDelta_[t]);
        Time old = slack_[i];
        change.violation += checkViolation(check, slack) - checkViolation(check, old);
        change.cost += checkCost(check, slack) - checkCost(check, old);
        if (check.padBound != kNoTime) {
            int used = (slack < check.padBound ? 1 : 0) - (old < check.padBound ? 1 : 0);
            if (used != 0) {
                if (endpointStamp_[check.endpoint] != stamp_) {
                    endpointStamp_[check.endpoint] = stamp_;
                    touchedEndpoints_.push_back(check.endpoint);
                }
                padDelta_[check.endpoint] += used;
            }
        }
        if (apply)
            slack_[i] = slack;
    }
    for (int e : touchedEndpoints_) {
        int before = padCount_[e];
        int after = before + padDelta_[e];
        change.padEndpoints += (after > 0 ? 1 : 0) - (before > 0 ? 1 : 0);
        if (apply)
            padCount_[e] = after;
        padDelta_[e] = 0;
    }
    averageDeltas_.clear();
    for (int a : touchedAverages_) {
        if (sumDelta_[a] != 0)
            averageDeltas_.push_back({a, sumDelta_[a]});
        if (apply) {
            const AverageCheck& average = model_.averages[a];
            Time sum = sum_[a] + sumDelta_[a];
            change.violation += averageViolation(average, sum) - averageViolation(average, sum_[a]);
            sum_[a] = sum;
        }
        sumDelta_[a] = 0;
    }
    for (int t : touchedTerms_) {
        if (apply)
            value_[t] += termDelta_[t];
        termDelta_[t] = 0;
    }
    if (apply) {
        violation_ += change.violation;
        cost_ += change.cost;
        padEndpoints_ += change.padEndpoints;
    }
    return change;
}

int Search::slotOf(const Candidate& candidate) const
{
    return candidate.edit >= 0 ? candidate.edit
                               : static_cast<int>(model_.snapshot->edits.size()) + candidate.movable;
}

void Search::forget(int slot)
{
    Outcome& outcome = outcomes_[slot];
    if (outcome.valid) {
        outcome.valid = false;
        liveEntries_ -= static_cast<long long>(outcome.keys.size());
    }
}

void Search::resetCache()
{
    for (std::size_t slot = 0; slot < outcomes_.size(); ++slot)
        forget(static_cast<int>(slot));
    for (auto& watchers : watchers_)
        watchers.clear();
    watcherEntries_ = 0;
}

Change Search::tryMove(const Candidate& candidate)
{
    int slot = slotOf(candidate);
    Outcome& outcome = outcomes_[slot];
    if (!outcome.valid || verifyCache_) {
        updatesFor(candidate.movable, candidate.edit, updates_);
        Change fresh = evaluate(updates_, false);
        if (outcome.valid && (fresh.violation != outcome.violation || fresh.cost != outcome.cost ||
                              fresh.padEndpoints != outcome.padEndpoints || averageDeltas_ != outcome.averages))
            throw std::logic_error("cached move outcome differs from a fresh evaluation");
        forget(slot);
        outcome.valid = true;
        outcome.generation = ++generation_;
        outcome.violation = fresh.violation;
        outcome.cost = fresh.cost;
        outcome.padEndpoints = fresh.padEndpoints;
        outcome.averages = averageDeltas_;
        outcome.keys = touchedKeys_;
        for (int key : outcome.keys)
            watchers_[key].push_back({slot, outcome.generation});
        watcherEntries_ += static_cast<long long>(outcome.keys.size());
        liveEntries_ += static_cast<long long>(outcome.keys.size());
    }

    // Drop stale watchers once they outgrow the live ones
    if (watcherEntries_ > 4 * liveEntries_ + 1000000) {
        for (auto& watchers : watchers_)
            watchers.clear();
        watcherEntries_ = 0;
        for (std::size_t s = 0; s < outcomes_.size(); ++s) {
            const Outcome& held = outcomes_[s];
            if (!held.valid)
                continue;
            for (int key : held.keys)
                watchers_[key].push_back({static_cast<int>(s), held.generation});
            watcherEntries_ += static_cast<long long>(held.keys.size());
        }
    }

    Change change;
    change.violation = outcome.violation;
    change.cost = outcome.cost;
    change.padEndpoints = outcome.padEndpoints;
    for (auto [a, delta] : outcome.averages)
        change.violation += averageViolation(model_.averages[a], sum_[a] + delta) -
                            averageViolation(model_.averages[a], sum_[a]);
    change.area = model_.area(candidate.edit) - model_.area(choice_[candidate.movable]) +
                  model_.snapshot->limits.holdPadArea * change.padEndpoints;
    change.overload = overloadChange(candidate.movable, candidate.edit);
    return change;
}

void Search::applyMove(const Candidate& candidate)
{
    int movable = candidate.movable;
    updatesFor(movable, candidate.edit, updates_);
    evaluate(updates_, true);
    overload_ += overloadChange(movable, candidate.edit);
    auto spread = [&](int e, Load sign) {
        if (e >= 0)
            for (auto [row, load] : model_.loads[e])
                loadSum_[row] += sign * load;
    };
    spread(choice_[movable], -1);
    spread(candidate.edit, 1);
    choice_[movable] = candidate.edit;

    // Forget the outcomes that read a changed check or this sink's edit
    for (int key : touchedKeys_) {
        for (auto [slot, generation] : watchers_[key])
            if (outcomes_[slot].generation == generation)
                forget(slot);
        watcherEntries_ -= static_cast<long long>(watchers_[key].size());
        watchers_[key].clear();
    }
    for (int e : model_.options[movable])
        forget(e);
    forget(static_cast<int>(model_.snapshot->edits.size()) + movable);

    // Forget the sinks whose shifts depend on this sink's edit through a move
    for (int other : model_.partners[movable]) {
        for (int e : model_.options[other])
            forget(e);
        forget(static_cast<int>(model_.snapshot->edits.size()) + other);
    }
}

void Search::movesOf(int movable, bool towardZero, bool alternatives, std::vector<Candidate>& out) const
{
    out.clear();
    const Snapshot& s = *model_.snapshot;
    int current = choice_[movable];
    int steps = model_.stepsOf(current);
    const std::vector<int>& offered = model_.offered[movable];
    int index = static_cast<int>(std::find(offered.begin(), offered.end(), steps) - offered.begin());

    std::vector<int> targets;
    bool down = index > 0 && (!towardZero || steps > 0);
    bool up = index + 1 < static_cast<int>(offered.size()) && (!towardZero || steps < 0);
    if (down)
        targets.push_back(offered[index - 1]);
    if (alternatives)
        targets.push_back(steps);
    if (up)
        targets.push_back(offered[index + 1]);

    for (int target : targets) {
        if (target == 0) {
            if (current >= 0)
                out.push_back({movable, -1});
            continue;
        }
        for (int e : model_.options[movable])
            if (s.edits[e].steps == target && e != current)
                out.push_back({movable, e});
    }
}

// Search for the move that lowers the broken amount most, load above a
// net's limit first. When none does, retreat one sink one step toward zero
// and cap it there, so the search always ends, at the latest with every
// sink back at its start.
void Search::repair(const std::vector<int>* startCaps)
{
    int movables = model_.movableCount();
    std::vector<int> cap(movables, model_.maxSteps);
    if (startCaps)
        cap = *startCaps;
    std::vector<Candidate> moves;

    while (!feasible()) {
        Best<std::tuple<Load, Time, Time, double>> best;
        for (int m = 0; m < movables; ++m) {
            movesOf(m, false, true, moves);
            for (const Candidate& move : moves) {
                int steps = model_.stepsOf(move.edit);
                if (steps > cap[m] || -steps > cap[m])
                    continue;
                Change change = tryMove(move);
                if (change.overload < 0 || (change.overload == 0 && change.violation < 0))
                    best.offer({change.overload, change.violation, change.cost, change.area}, move.movable,
                               move.edit);
            }
        }
        if (best.found) {
            applyMove({best.movable, best.edit});
            ++stats_.repairMoves;
            continue;
        }

        Best<std::tuple<Load, Time, Time, double>> retreat;
        for (int m = 0; m < movables; ++m) {
            movesOf(m, true, false, moves);
            for (const Candidate& move : moves) {
                Change change = tryMove(move);
                retreat.offer({change.overload, change.violation, change.cost, change.area}, move.movable,
                              move.edit);
            }
        }
        if (!retreat.found)
            throw std::logic_error("repair found no move with every sink at its start");
        applyMove({retreat.movable, retreat.edit});
        int steps = model_.stepsOf(retreat.edit);
        cap[retreat.movable] = steps < 0 ? -steps : steps;
        ++stats_.retreatMoves;
    }
}

void Search::improve()
{
    int movables = model_.movableCount();
    double budget = model_.snapshot->limits.areaBudget;
    std::vector<Candidate> moves;
    while (true) {
        double area = this->area();
        Best<std::tuple<Time, double>> best;
        for (int m = 0; m < movables; ++m) {
            movesOf(m, false, true, moves);
            for (const Candidate& move : moves) {
                Change change = tryMove(move);
                if (violation_ + change.violation != 0 || overload_ + change.overload != 0)
                    continue;
                if (change.area > 0 && area + change.area > budget)
                    continue;
                if (change.cost < 0 || (change.cost == 0 && change.area < -1e-9))
                    best.offer({change.cost, change.area}, move.movable, move.edit);
            }
        }
        if (!best.found)
            return;
        applyMove({best.movable, best.edit});
        ++stats_.improveMoves;
    }
}

void Search::meetArea()
{
    beforeArea_ = slack_;
    int movables = model_.movableCount();
    double budget = model_.snapshot->limits.areaBudget;
    std::vector<Candidate> moves;
    while (area() > budget + 1e-9) {
        Best<std::tuple<double, Time, double>> best;
        for (int m = 0; m < movables; ++m) {
            movesOf(m, true, true, moves);
            for (const Candidate& move : moves) {
                Change change = tryMove(move);
                if (violation_ + change.violation != 0 || overload_ + change.overload != 0 ||
                    change.area >= -1e-12)
                    continue;
                best.offer({static_cast<double>(change.cost) / -change.area, change.cost, change.area},
                           move.movable, move.edit);
            }
        }
        if (best.found) {
            applyMove({best.movable, best.edit});
            ++stats_.areaDrops;
            continue;
        }

        // Step back toward zero, then repair without moving any sink further out
        Best<std::tuple<double, Load, Time, Time>> retreat;
        for (int m = 0; m < movables; ++m) {
            movesOf(m, true, false, moves);
            for (const Candidate& move : moves) {
                Change change = tryMove(move);
                retreat.offer({change.area, change.overload, change.violation, change.cost}, move.movable,
                              move.edit);
            }
        }
        if (!retreat.found)
            throw std::logic_error("area budget not met with every sink at its start");
        applyMove({retreat.movable, retreat.edit});
        ++stats_.areaRetreats;
        std::vector<int> caps(movables);
        for (int m = 0; m < movables; ++m) {
            int steps = model_.stepsOf(choice_[m]);
            caps[m] = steps < 0 ? -steps : steps;
        }
        repair(&caps);
    }
}

}  // namespace qskew
