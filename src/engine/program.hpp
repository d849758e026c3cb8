// Integer program over whole edits
#pragma once

#include <memory>
#include <vector>

#include "model.hpp"

namespace qskew {

struct ProgramSize {
    int variables = 0;
    int rows = 0;
    int costRows = 0;
    int padRows = 0;
    int loadRows = 0;
    int products = 0;
    long long neverBinding = 0;
};

struct ProgramResult {
    std::vector<int> choice;
    bool optimal = false;
    Time cost = 0;
    Time bound = 0;
};

class Program;

// The choice of one edit or none for every movable sink, with the exact own
// and side shifts of each edit, to the least cost and then the least area.
// Each solve starts from a hint that meets every hard constraint, keeps it
// unless it finds a better choice, and stops at the given work in the
// solver's deterministic seconds, so that a result never depends on the
// load of the machine.
class IntegerProgram {
public:
    explicit IntegerProgram(const Model& model);
    ~IntegerProgram();

    ProgramSize size() const;
    // Without the budget, the solve shows what the area budget keeps out
    ProgramResult solve(const std::vector<int>& hint, double effort, bool budgeted = true);

private:
    std::unique_ptr<Program> program_;
};

}  // namespace qskew
