// Synthetic snapshot
#pragma once

#include <string>

namespace qskew {

struct SynthOptions {
    std::string snapshotPath;
    std::string referencePath;
    int sinks = 45000;
    int movable = 100;
    int edits = 400;
    int scenes = 4;
    int arcs = 200000;
    unsigned long long seed = 1;
    bool tree = false;
};

void writeSynthetic(const SynthOptions& options);

}  // namespace qskew
