// Unfixed endpoints
#pragma once

#include <string>
#include <vector>

#include "relax.hpp"
#include "search.hpp"

namespace qskew {

struct Unfixed {
    int check = -1;
    Time slack = 0;
    std::string cause;
    std::vector<std::string> cycle;
};

std::vector<Unfixed> findUnfixed(const Model& model, const ConstraintGraph& graph, const Search& search);

}  // namespace qskew
