// Output files
#pragma once

#include <string>
#include <vector>

#include "unfixed.hpp"

namespace qskew {

struct OutputPaths {
    std::string changes;
    std::string predict;
    std::string report;
};

void writeOutputs(const Model& model, const Search& search, const std::vector<Unfixed>& unfixed,
                  const OutputPaths& paths);

}  // namespace qskew
