// Integer program over whole edits
#include "program.hpp"

#include <algorithm>
#include <cmath>
#include <map>
#include <memory>
#include <numeric>
#include <stdexcept>
#include <utility>

#include "ortools/sat/cp_model.h"
#include "ortools/sat/sat_parameters.pb.h"

#include "search.hpp"

namespace qskew {

namespace {

namespace sat = operations_research::sat;

// Amount that each edit variable adds, sorted by variable
using Coefficients = std::vector<std::pair<int, Time>>;

constexpr double kAreaScale = 1e6;
constexpr double kTieScale = 1e3;

// The shift of one side of an arc less that of the other. Sides are shift
// slots (class x scenes + scene), or -1 for a side that never moves.
struct Pair {
    int x = -1;
    int y = -1;
    Coefficients difference;
    Time least = 0;
    int sole = -1;
};

// One row: the pair's difference is at least rhs
struct Row {
    int pair = -1;
    Time rhs = 0;
};

// Rows of one kind, merged by pair into the tightest
struct Rows {
    std::vector<Row> rows;
    std::map<int, int> index;

    void add(int pair, Time rhs)
    {
        auto [found, fresh] = index.emplace(pair, static_cast<int>(rows.size()));
        if (fresh)
            rows.push_back({pair, rhs});
        else
            rows[found->second].rhs = std::max(rows[found->second].rhs, rhs);
    }
};

Coefficients subtract(const Coefficients& a, const Coefficients& b)
{
    Coefficients result;
    std::size_t i = 0, j = 0;
    while (i < a.size() || j < b.size()) {
        if (j == b.size() || (i < a.size() && a[i].first < b[j].first)) {
            result.push_back(a[i++]);
        } else if (i == a.size() || b[j].first < a[i].first) {
            result.push_back({b[j].first, -b[j].second});
            ++j;
        } else {
            Time value = a[i].second - b[j].second;
            if (value != 0)
                result.push_back({a[i].first, value});
            ++i;
            ++j;
        }
    }
    return result;
}

}  // namespace

class Program {
public:
    explicit Program(const Model& model) : model_(model) {}

    void prepare();
    ProgramSize size() const;
    ProgramResult solve(const std::vector<int>& hint, double effort, bool budgeted);

private:
    void numberEdits();
    void pairMoves();
    void classify();
    void spreadEdits();
    int pairOf(const Term& term);
    void forbidEdits();
    void addChecks();
    void addAverages();
    void addLoads();
    void addProducts(std::vector<char>& picked) const;
    Time lowest(const Coefficients& coefficients) const;
    Time highest(const Coefficients& coefficients) const;
    Time extreme(const Coefficients& coefficients, bool most) const;
    int soleMovable(const Coefficients& coefficients) const;
    Time valueAt(const Coefficients& coefficients, const std::vector<char>& picked) const;
    Time coefficientOf(const Coefficients& coefficients, int variable) const;
    Time costAt(const std::vector<char>& picked) const;
    bool padUsed(const Rows& pad, const std::vector<char>& picked) const;
    long long objectiveAt(const std::vector<char>& picked) const;
    double editArea(int variable) const;
    static long long areaUnits(double area);
    static long long tieUnits(double area);
    sat::LinearExpr sum(const Coefficients& coefficients) const;
    sat::LinearExpr difference(sat::CpModelBuilder& builder, const Pair& pair, const std::vector<char>& picked);
    void build(sat::CpModelBuilder& builder, const std::vector<char>& picked, bool budgeted);

    const Model& model_;

    // One variable per usable edit, numbered sink by sink
    std::vector<int> editOf_;
    std::vector<int> movableOf_;
    std::vector<int> variableOf_;
    std::vector<int> firstOf_;

    // A move and an edit of another sink whose side shifts it changes are
    // both chosen exactly when their product variable is one. Products are
    // numbered after the edits.
    std::vector<std::pair<int, int>> products_;
    std::vector<std::vector<Update>> productUpdates_;

    // Rows on the added load of each net, divided by the gcd of their loads
    struct LoadLimit {
        Coefficients loads;
        Load low = 0;
        Load high = 0;
        bool lowBinds = false;
        bool highBinds = false;
    };
    std::vector<LoadLimit> loadLimits_;

    // Sinks on one net and in one group shift together, so each such class
    // has one shift a scene, spread over the edits
    std::vector<int> classAt_;
    std::vector<int> firstPosition_;
    std::vector<Coefficients> shifts_;
    std::vector<Coefficients> averageRows_;

    std::vector<Pair> pairs_;
    std::map<std::pair<int, int>, int> pairIndex_;

    // Hard rows on a pair's difference from below and from above, and on
    // the sum of each clock's register shifts
    Rows hard_;
    Rows hardUpper_;
    std::vector<std::pair<Coefficients, Time>> averageLimits_;

    // Cost rows of one weighted check, against its deficit variable
    struct Deficit {
        int weight = 0;
        Time low = 0;
        Time high = 0;
        Rows rows;
    };
    std::vector<Deficit> deficits_;
    Time constantCost_ = 0;

    // Hold rows that an endpoint keeps unless it takes a pad
    std::vector<Rows> pads_;

    long long neverBinding_ = 0;

    // What rows of one sink alone fold into: edits that are never picked,
    // and the cost and pads that each edit adds
    std::vector<char> forbidden_;
    std::vector<Time> editCost_;
    std::vector<long long> editPads_;

    std::vector<sat::BoolVar> picks_;
    std::vector<sat::IntVar> shiftVars_;
    std::vector<char> shiftMade_;
    sat::LinearExpr cost_;
    long long tieWeight_ = 1;
};

void Program::numberEdits()
{
    const Snapshot& s = *model_.snapshot;
    variableOf_.assign(s.edits.size(), -1);
    for (int m = 0; m < model_.movableCount(); ++m) {
        firstOf_.push_back(static_cast<int>(editOf_.size()));
        for (int e : model_.options[m]) {
            variableOf_[e] = static_cast<int>(editOf_.size());
            editOf_.push_back(e);
            movableOf_.push_back(m);
        }
    }
    firstOf_.push_back(static_cast<int>(editOf_.size()));
}

// Number one product for every pair of edits that interact, in either order
void Program::pairMoves()
{
    std::map<std::pair<int, int>, int> productOf;
    for (int v = 0; v < static_cast<int>(editOf_.size()); ++v) {
        for (const Interaction& interaction : model_.interactions[editOf_[v]]) {
            int other = variableOf_[interaction.edit];
            auto key = std::minmax(v, other);
            auto [found, fresh] = productOf.emplace(key, static_cast<int>(products_.size()));
            if (fresh) {
                products_.push_back(key);
                productUpdates_.emplace_back();
            }
            std::vector<Update>& updates = productUpdates_[found->second];
            updates.insert(updates.end(), interaction.updates.begin(), interaction.updates.end());
        }
    }
}

void Program::addProducts(std::vector<char>& picked) const
{
    picked.resize(editOf_.size() + products_.size());
    for (std::size_t p = 0; p < products_.size(); ++p)
        picked[editOf_.size() + p] = picked[products_[p].first] && picked[products_[p].second];
}

// Every net range and subtree range holds either all sinks of a class or
// none, because a class is the sinks of one net in one group
void Program::classify()
{
    const Snapshot& s = *model_.snapshot;
    std::map<std::pair<int, int>, int> classOf;
    classAt_.assign(model_.sinkCount(), -1);
    for (int position = 0; position < model_.sinkCount(); ++position) {
        auto key = std::make_pair(s.sinks[model_.sinkAt[position]].net, model_.groupAt[position]);
        auto [found, fresh] = classOf.emplace(key, static_cast<int>(firstPosition_.size()));
        if (fresh)
            firstPosition_.push_back(position);
        classAt_[position] = found->second;
    }
}

// Spread the shifts of every edit, taken from no edit at its sink, over the
// classes and register averages that they move
void Program::spreadEdits()
{
    int scenes = model_.scenes;
    int classes = static_cast<int>(firstPosition_.size());
    int clocks = static_cast<int>(model_.registersBefore.size());
    std::vector<int> averageIndex(clocks * scenes, -1);
    for (int a = 0; a < static_cast<int>(model_.averages.size()); ++a)
        averageIndex[model_.averages[a].clock * scenes + model_.averages[a].scene] = a;

    shifts_.assign(static_cast<std::size_t>(classes) * scenes, {});
    averageRows_.assign(model_.averages.size(), {});
    std::vector<Time> shiftDelta(shifts_.size(), 0);
    std::vector<Time> averageDelta(model_.averages.size(), 0);
    std::vector<int> touched;
    std::vector<char> seen(shifts_.size(), 0);
    std::vector<Update> updates;

    int variables = static_cast<int>(editOf_.size() + products_.size());
    for (int v = 0; v < variables; ++v) {
        if (v < static_cast<int>(editOf_.size()))
            editUpdates(model_, movableOf_[v], -1, editOf_[v], updates);
        else
            updates = productUpdates_[v - editOf_.size()];
        touched.clear();
        for (const Update& update : updates) {
            int c = update.scene;
            auto from = std::lower_bound(firstPosition_.begin(), firstPosition_.end(), update.begin);
            auto to = std::lower_bound(firstPosition_.begin(), firstPosition_.end(), update.end);
            for (auto it = from; it != to; ++it) {
                int slot = static_cast<int>(it - firstPosition_.begin()) * scenes + c;
                if (!seen[slot]) {
                    seen[slot] = 1;
                    touched.push_back(slot);
                }
                shiftDelta[slot] += update.delta;
            }
            for (int k = 0; k < clocks; ++k) {
                int a = averageIndex[k * scenes + c];
                if (a < 0)
                    continue;
                const std::vector<int>& before = model_.registersBefore[k];
                averageDelta[a] += update.delta * (before[update.end] - before[update.begin]);
            }
        }
        for (int slot : touched) {
            if (shiftDelta[slot] != 0)
                shifts_[slot].push_back({v, shiftDelta[slot]});
            shiftDelta[slot] = 0;
            seen[slot] = 0;
        }
        for (int a = 0; a < static_cast<int>(averageDelta.size()); ++a) {
            if (averageDelta[a] != 0)
                averageRows_[a].push_back({v, averageDelta[a]});
            averageDelta[a] = 0;
        }
    }
}

int Program::pairOf(const Term& term)
{
    int scenes = model_.scenes;
    int x = term.x < 0 ? -1 : classAt_[term.x] * scenes + term.scene;
    int y = term.y < 0 ? -1 : classAt_[term.y] * scenes + term.scene;
    auto [found, fresh] = pairIndex_.emplace(std::make_pair(x, y), static_cast<int>(pairs_.size()));
    if (fresh) {
        Pair pair;
        pair.x = x;
        pair.y = y;
        pair.difference = subtract(x < 0 ? Coefficients() : shifts_[x], y < 0 ? Coefficients() : shifts_[y]);
        pair.least = lowest(pair.difference);
        pair.sole = soleMovable(pair.difference);
        pairs_.push_back(std::move(pair));
    }
    return found->second;
}

// Least and greatest sum over the choices, with at most one edit a sink and
// none that a row of its own rules out
Time Program::lowest(const Coefficients& coefficients) const
{
    return extreme(coefficients, false);
}

Time Program::highest(const Coefficients& coefficients) const
{
    return extreme(coefficients, true);
}

// A product is one only where both its edits are chosen, so it counts at
// its worse value with its first edit, and not at all without it
Time Program::extreme(const Coefficients& coefficients, bool most) const
{
    auto worse = [most](Time a, Time b) { return most ? std::max(a, b) : std::min(a, b); };
    int edits = static_cast<int>(editOf_.size());
    auto split = std::lower_bound(coefficients.begin(), coefficients.end(), std::make_pair(edits, kNoTime));
    Coefficients own(coefficients.begin(), split);
    if (split != coefficients.end()) {
        for (auto it = split; it != coefficients.end(); ++it)
            if (!forbidden_[it->first])
                own.push_back({products_[it->first - edits].first, worse(0, it->second)});
        std::sort(own.begin(), own.end());
        Coefficients merged;
        for (auto [v, amount] : own) {
            if (!merged.empty() && merged.back().first == v)
                merged.back().second += amount;
            else
                merged.push_back({v, amount});
        }
        own = std::move(merged);
    }

    Time total = 0;
    for (std::size_t i = 0; i < own.size();) {
        int m = movableOf_[own[i].first];
        Time value = 0;
        for (; i < own.size() && movableOf_[own[i].first] == m; ++i)
            if (!forbidden_[own[i].first])
                value = worse(value, own[i].second);
        total += value;
    }
    return total;
}

// The one sink whose edits make up every coefficient, or -1
int Program::soleMovable(const Coefficients& coefficients) const
{
    if (coefficients.empty() || coefficients.back().first >= static_cast<int>(editOf_.size()))
        return -1;
    int sole = movableOf_[coefficients.front().first];
    return movableOf_[coefficients.back().first] == sole ? sole : -1;
}

Time Program::valueAt(const Coefficients& coefficients, const std::vector<char>& picked) const
{
    Time total = 0;
    for (auto [v, coefficient] : coefficients)
        if (picked[v])
            total += coefficient;
    return total;
}

Time Program::coefficientOf(const Coefficients& coefficients, int variable) const
{
    for (auto [v, coefficient] : coefficients)
        if (v == variable)
            return coefficient;
    return 0;
}

// Rule out every edit that breaks a hard row of its own sink, before any
// other row is weighed, so that rows that only such edits could break are
// left out as well
void Program::forbidEdits()
{
    forbidden_.assign(editOf_.size() + products_.size(), 0);
    for (const Check& check : model_.checks) {
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model_.terms[t];
            const Pair& pair = pairs_[pairOf(term)];
            if (pair.sole < 0)
                continue;
            for (auto [v, coefficient] : pair.difference) {
                bool broken = check.kind == CheckKind::Endpoint
                                  ? coefficient < check.bound - term.base
                                  : coefficient < -check.limit - term.base || -coefficient < term.base - check.limit;
                forbidden_[v] = forbidden_[v] || broken;
            }
        }
    }
    for (std::size_t p = 0; p < products_.size(); ++p)
        forbidden_[editOf_.size() + p] = forbidden_[products_[p].first] || forbidden_[products_[p].second];
    for (Pair& pair : pairs_)
        pair.least = lowest(pair.difference);
}

void Program::addChecks()
{
    const Snapshot& s = *model_.snapshot;
    editCost_.assign(editOf_.size(), 0);
    editPads_.assign(editOf_.size(), 0);

    // Keep a hard row that some choice can break, unless it is one sink's own
    auto addHard = [&](int index, Time rhs, Time sign) {
        const Pair& pair = pairs_[index];
        Time least = sign > 0 ? pair.least : -highest(pair.difference);
        if (least >= rhs) {
            ++neverBinding_;
            return;
        }
        if (pair.sole >= 0)
            return;
        (sign > 0 ? hard_ : hardUpper_).add(index, rhs);
    };

    bool padded = s.limits.holdPadArea > 0;
    std::vector<int> padOf(s.endpoints.size(), -1);
    for (const Check& check : model_.checks) {
        Deficit deficit;
        deficit.weight = check.kind == CheckKind::Endpoint ? check.weight : 0;
        for (int t = check.termBegin; t < check.termEnd; ++t) {
            const Term& term = model_.terms[t];
            int index = pairOf(term);
            if (check.kind != CheckKind::Endpoint) {
                addHard(index, -check.limit - term.base, 1);
                addHard(index, term.base - check.limit, -1);
                continue;
            }
            addHard(index, check.bound - term.base, 1);

            // Charge the negative slack of a weighted check whose hard bound
            // lets it go negative
            Time least = term.base + pairs_[index].least;
            if (deficit.weight > 0 && least < 0 && check.bound < 0) {
                deficit.high = std::max(deficit.high, std::min(-least, -check.bound));
                if (pairs_[index].difference.empty())
                    deficit.low = std::max(deficit.low, -term.base);
                else
                    deficit.rows.add(index, -term.base);
            }

            // Keep the hold of an endpoint at its pad bound unless it takes a pad
            if (padded && check.padBound != kNoTime && least < check.padBound) {
                int& pad = padOf[check.endpoint];
                if (pad < 0) {
                    pad = static_cast<int>(pads_.size());
                    pads_.emplace_back();
                }
                pads_[pad].add(index, check.padBound - term.base);
            }
        }
        if (deficit.weight == 0 || deficit.high == 0)
            continue;

        // Fold the cost of a check that one sink alone moves into its edits
        int sole = -1;
        bool alone = true;
        for (const Row& row : deficit.rows.rows) {
            int here = pairs_[row.pair].sole;
            alone = alone && here >= 0 && (sole < 0 || here == sole);
            sole = here;
        }
        if (alone) {
            auto deficitAt = [&](int v) {
                Time most = deficit.low;
                for (const Row& row : deficit.rows.rows)
                    most = std::max(most, row.rhs - (v < 0 ? 0 : coefficientOf(pairs_[row.pair].difference, v)));
                return most;
            };
            Time unmoved = deficitAt(-1);
            constantCost_ += deficit.weight * unmoved;
            if (sole >= 0)
                for (int v = firstOf_[sole]; v < firstOf_[sole + 1]; ++v)
                    editCost_[v] += deficit.weight * (deficitAt(v) - unmoved);
            continue;
        }
        deficits_.push_back(std::move(deficit));
    }

    // Charge the pad of an endpoint that one sink alone moves to its edits
    std::vector<Rows> shared;
    for (Rows& pad : pads_) {
        int sole = -1;
        bool alone = true;
        for (const Row& row : pad.rows) {
            int here = pairs_[row.pair].sole;
            alone = alone && here >= 0 && (sole < 0 || here == sole);
            sole = here;
        }
        if (!alone) {
            shared.push_back(std::move(pad));
            continue;
        }
        for (int v = firstOf_[sole]; v < firstOf_[sole + 1]; ++v) {
            bool broken = false;
            for (const Row& row : pad.rows)
                broken = broken || coefficientOf(pairs_[row.pair].difference, v) < row.rhs;
            editPads_[v] += broken ? 1 : 0;
        }
    }
    pads_ = std::move(shared);
}

void Program::addAverages()
{
    for (int a = 0; a < static_cast<int>(model_.averages.size()); ++a) {
        const AverageCheck& average = model_.averages[a];
        Time limit = average.limit * average.count;
        const Coefficients& row = averageRows_[a];
        if (lowest(row) >= -limit && highest(row) <= limit) {
            ++neverBinding_;
            continue;
        }
        Coefficients negated = row;
        for (auto& entry : negated)
            entry.second = -entry.second;
        averageLimits_.push_back({row, -limit});
        averageLimits_.push_back({negated, -limit});
    }
}

// Keep the load row of every net that some choice can take over its limit
void Program::addLoads()
{
    std::vector<Coefficients> rows(model_.loadRows.size());
    for (int v = 0; v < static_cast<int>(editOf_.size()); ++v)
        for (auto [row, load] : model_.loads[editOf_[v]])
            rows[row].push_back({v, load});
    for (std::size_t r = 0; r < rows.size(); ++r) {
        const LoadRow& row = model_.loadRows[r];
        LoadLimit limit;
        limit.lowBinds = lowest(rows[r]) < row.low;
        limit.highBinds = highest(rows[r]) > row.high;
        if (!limit.lowBinds && !limit.highBinds) {
            ++neverBinding_;
            continue;
        }
        Load divisor = 0;
        for (auto [v, load] : rows[r])
            divisor = std::gcd(divisor, load < 0 ? -load : load);
        for (auto& entry : rows[r])
            entry.second /= divisor;
        limit.loads = std::move(rows[r]);
        limit.low = limit.lowBinds ? -floorDiv(-row.low, divisor) : 0;
        limit.high = limit.highBinds ? floorDiv(row.high, divisor) : 0;
        loadLimits_.push_back(std::move(limit));
    }
}

// Cost of a choice by the rows, with every deficit at its least, since a
// solve stopped at its limit may leave a deficit above it
Time Program::costAt(const std::vector<char>& picked) const
{
    Time cost = constantCost_;
    for (std::size_t v = 0; v < editOf_.size(); ++v)
        if (picked[v])
            cost += editCost_[v];
    for (const Deficit& deficit : deficits_) {
        Time least = deficit.low;
        for (const Row& row : deficit.rows.rows)
            least = std::max(least, row.rhs - valueAt(pairs_[row.pair].difference, picked));
        cost += deficit.weight * least;
    }
    return cost;
}

bool Program::padUsed(const Rows& pad, const std::vector<char>& picked) const
{
    for (const Row& row : pad.rows)
        if (valueAt(pairs_[row.pair].difference, picked) < row.rhs)
            return true;
    return false;
}

// Cost above area, as the solves weigh them
long long Program::objectiveAt(const std::vector<char>& picked) const
{
    const Snapshot& s = *model_.snapshot;
    long long rounded = 0;
    for (std::size_t v = 0; v < editOf_.size(); ++v)
        if (picked[v])
            rounded += tieUnits(editArea(static_cast<int>(v)));
    for (const Rows& pad : pads_)
        if (padUsed(pad, picked))
            rounded += tieUnits(s.limits.holdPadArea);
    return costAt(picked) * tieWeight_ + rounded;
}

double Program::editArea(int v) const
{
    return model_.area(editOf_[v]) + model_.snapshot->limits.holdPadArea * static_cast<double>(editPads_[v]);
}

long long Program::areaUnits(double area)
{
    return std::llround(area * kAreaScale);
}

long long Program::tieUnits(double area)
{
    return std::llround(area * kTieScale);
}

sat::LinearExpr Program::sum(const Coefficients& coefficients) const
{
    sat::LinearExpr total;
    for (auto [v, coefficient] : coefficients)
        total += sat::LinearExpr::Term(picks_[v], coefficient);
    return total;
}

// Give each class shift that a row reads a variable of its own, so that a
// row holds two variables however many edits move its sides
sat::LinearExpr Program::difference(sat::CpModelBuilder& builder, const Pair& pair, const std::vector<char>& picked)
{
    auto shift = [&](int slot) {
        if (!shiftMade_[slot]) {
            const Coefficients& coefficients = shifts_[slot];
            shiftVars_[slot] =
                builder.NewIntVar(operations_research::Domain(lowest(coefficients), highest(coefficients)));
            builder.AddEquality(shiftVars_[slot], sum(coefficients));
            builder.AddHint(shiftVars_[slot], valueAt(coefficients, picked));
            shiftMade_[slot] = 1;
        }
        return sat::LinearExpr(shiftVars_[slot]);
    };
    sat::LinearExpr result;
    if (pair.x >= 0)
        result += shift(pair.x);
    if (pair.y >= 0)
        result -= shift(pair.y);
    return result;
}

void Program::build(sat::CpModelBuilder& builder, const std::vector<char>& picked, bool budgeted)
{
    const Snapshot& s = *model_.snapshot;

    // Pick at most one edit a sink, and none that is ruled out
    picks_.clear();
    for (std::size_t v = 0; v < editOf_.size(); ++v) {
        picks_.push_back(builder.NewBoolVar());
        builder.AddHint(picks_.back(), picked[v] != 0);
        if (forbidden_[v])
            builder.AddEquality(picks_.back(), 0);
    }
    for (int m = 0; m < model_.movableCount(); ++m)
        if (firstOf_[m + 1] - firstOf_[m] > 1)
            builder.AddAtMostOne(
                std::vector<sat::BoolVar>(picks_.begin() + firstOf_[m], picks_.begin() + firstOf_[m + 1]));

    // Make each product the conjunction of its two edits
    for (std::size_t p = 0; p < products_.size(); ++p) {
        sat::BoolVar first = picks_[products_[p].first];
        sat::BoolVar second = picks_[products_[p].second];
        sat::BoolVar both = builder.NewBoolVar();
        builder.AddHint(both, picked[editOf_.size() + p] != 0);
        builder.AddImplication(both, first);
        builder.AddImplication(both, second);
        builder.AddBoolOr({first.Not(), second.Not(), both});
        picks_.push_back(both);
    }

    // Keep every net within its load row
    for (const LoadLimit& limit : loadLimits_) {
        if (limit.highBinds)
            builder.AddLessOrEqual(sum(limit.loads), limit.high);
        if (limit.lowBinds)
            builder.AddGreaterOrEqual(sum(limit.loads), limit.low);
    }

    // Keep every hard row
    shiftVars_.assign(shifts_.size(), sat::IntVar());
    shiftMade_.assign(shifts_.size(), 0);
    for (const Row& row : hard_.rows)
        builder.AddGreaterOrEqual(difference(builder, pairs_[row.pair], picked), row.rhs);
    for (const Row& row : hardUpper_.rows)
        builder.AddLessOrEqual(difference(builder, pairs_[row.pair], picked), -row.rhs);
    for (const auto& [coefficients, rhs] : averageLimits_)
        builder.AddGreaterOrEqual(sum(coefficients), rhs);

    // Bound the deficit of each weighted check by the negative slack of its arcs
    cost_ = sat::LinearExpr();
    for (std::size_t v = 0; v < editOf_.size(); ++v)
        if (editCost_[v] != 0)
            cost_ += sat::LinearExpr::Term(picks_[v], editCost_[v]);
    for (const Deficit& deficit : deficits_) {
        Time hinted = deficit.low;
        for (const Row& row : deficit.rows.rows)
            hinted = std::max(hinted, row.rhs - valueAt(pairs_[row.pair].difference, picked));
        sat::IntVar variable = builder.NewIntVar(operations_research::Domain(deficit.low, deficit.high));
        builder.AddHint(variable, hinted);
        for (const Row& row : deficit.rows.rows)
            builder.AddGreaterOrEqual(difference(builder, pairs_[row.pair], picked) + variable, row.rhs);
        cost_ += sat::LinearExpr::Term(variable, deficit.weight);
    }

    // Count area exactly for the budget and coarsely for the tie-break
    sat::LinearExpr area, rounded;
    long long most = 0;
    for (std::size_t v = 0; v < editOf_.size(); ++v) {
        long long units = areaUnits(editArea(static_cast<int>(v)));
        area += sat::LinearExpr::Term(picks_[v], units);
        rounded += sat::LinearExpr::Term(picks_[v], tieUnits(editArea(static_cast<int>(v))));
        most += std::max(0LL, units);
    }

    // Let an endpoint use the allowance only where it takes a pad
    long long padArea = areaUnits(s.limits.holdPadArea);
    for (const Rows& pad : pads_) {
        sat::BoolVar variable = builder.NewBoolVar();
        builder.AddHint(variable, padUsed(pad, picked));
        for (const Row& row : pad.rows)
            builder.AddGreaterOrEqual(difference(builder, pairs_[row.pair], picked), row.rhs)
                .OnlyEnforceIf(variable.Not());
        area += sat::LinearExpr::Term(variable, padArea);
        rounded += sat::LinearExpr::Term(variable, tieUnits(s.limits.holdPadArea));
        most += padArea;
    }
    long long budget = static_cast<long long>(std::floor((s.limits.areaBudget + 1e-9) * kAreaScale));
    if (budgeted && most > budget)
        builder.AddLessOrEqual(area, budget);

    // Weigh the cost above any area, so that area only breaks ties. The
    // cost of checks that no edit moves is left out.
    builder.Minimize(cost_ * tieWeight_ + rounded);
}

void Program::prepare()
{
    const Snapshot& s = *model_.snapshot;
    numberEdits();
    pairMoves();
    classify();
    spreadEdits();
    forbidEdits();
    addChecks();
    addAverages();
    addLoads();

    // Weigh cost above the widest spread of area that a choice can have
    long long spread = 0;
    for (std::size_t v = 0; v < editOf_.size(); ++v)
        spread += std::abs(tieUnits(editArea(static_cast<int>(v))));
    spread += static_cast<long long>(pads_.size()) * tieUnits(s.limits.holdPadArea);
    tieWeight_ = 2 * spread + 1;
}

ProgramSize Program::size() const
{
    ProgramSize size;
    size.variables = static_cast<int>(editOf_.size());
    size.rows = static_cast<int>(hard_.rows.size() + hardUpper_.rows.size() + averageLimits_.size());
    for (const Deficit& deficit : deficits_)
        size.costRows += static_cast<int>(deficit.rows.rows.size());
    for (const Rows& pad : pads_)
        size.padRows += static_cast<int>(pad.rows.size());
    size.loadRows = static_cast<int>(loadLimits_.size());
    size.products = static_cast<int>(products_.size());
    size.neverBinding = neverBinding_;
    return size;
}

ProgramResult Program::solve(const std::vector<int>& hint, double effort, bool budgeted)
{
    std::vector<char> picked(editOf_.size(), 0);
    for (int m = 0; m < model_.movableCount(); ++m)
        if (hint[m] >= 0)
            picked[variableOf_[hint[m]]] = 1;
    addProducts(picked);

    // Solve on one thread with a fixed seed, so that the result is repeatable
    sat::CpModelBuilder builder;
    build(builder, picked, budgeted);
    sat::SatParameters parameters;
    parameters.set_num_workers(1);
    parameters.set_random_seed(1);
    parameters.set_max_deterministic_time(effort);
    parameters.set_log_search_progress(false);
    sat::CpSolverResponse response = sat::SolveWithParameters(builder.Build(), parameters);
    if (response.status() == sat::CpSolverStatus::MODEL_INVALID || response.status() == sat::CpSolverStatus::INFEASIBLE)
        throw std::logic_error("integer program is " + sat::CpSolverStatus_Name(response.status()) +
                               " although its hint meets every hard constraint");

    // Keep the hint unless the solve found a better choice
    ProgramResult result;
    if (response.status() == sat::CpSolverStatus::OPTIMAL || response.status() == sat::CpSolverStatus::FEASIBLE) {
        std::vector<char> next(editOf_.size(), 0);
        for (std::size_t v = 0; v < editOf_.size(); ++v)
            next[v] = sat::SolutionBooleanValue(response, picks_[v]) ? 1 : 0;
        addProducts(next);
        if (objectiveAt(next) < objectiveAt(picked))
            picked = next;
        result.optimal = response.status() == sat::CpSolverStatus::OPTIMAL;
        long long bound = static_cast<long long>(std::ceil(response.best_objective_bound() - 1e-3));
        result.bound = constantCost_ + floorDiv(bound, tieWeight_);
    }
    result.cost = costAt(picked);
    if (result.optimal)
        result.bound = result.cost;
    result.choice.assign(model_.movableCount(), -1);
    for (std::size_t v = 0; v < editOf_.size(); ++v)
        if (picked[v])
            result.choice[movableOf_[v]] = editOf_[v];
    return result;
}

IntegerProgram::IntegerProgram(const Model& model) : program_(std::make_unique<Program>(model))
{
    program_->prepare();
}

IntegerProgram::~IntegerProgram() = default;

ProgramSize IntegerProgram::size() const
{
    return program_->size();
}

ProgramResult IntegerProgram::solve(const std::vector<int>& hint, double effort, bool budgeted)
{
    return program_->solve(hint, effort, budgeted);
}

}  // namespace qskew
