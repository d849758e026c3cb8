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

// beforeArea holds, for every check, the best slack that a search reached
// before the area budget dropped its steps
std::vector<Unfixed> findUnfixed(const Model& model, const ConstraintGraph& graph, const Search& search,
                                 const std::vector<Time>& beforeArea);

}  // namespace qskew
