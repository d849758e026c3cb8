// Output files
#include "writers.hpp"

#include <algorithm>
#include <cerrno>
#include <cstdio>
#include <cstring>
#include <stdexcept>
#include <unistd.h>

namespace qskew {

namespace {

// Write under a temporary name and rename only when every file is complete,
// so that a failure never leaves a partial change list for the apply step.
class StagedFile {
public:
    StagedFile(std::string path) : path_(std::move(path))
    {
        temporary_ = path_ + ".tmp" + std::to_string(::getpid());
    }

    ~StagedFile()
    {
        if (!committed_)
            std::remove(temporary_.c_str());
    }

    void write(const std::string& text)
    {
        std::FILE* file = std::fopen(temporary_.c_str(), "wb");
        if (!file)
            throw std::runtime_error("cannot write " + temporary_ + ": " + std::strerror(errno));
        bool ok = std::fwrite(text.data(), 1, text.size(), file) == text.size();
        ok = (std::fclose(file) == 0) && ok;
        if (!ok)
            throw std::runtime_error("cannot write " + temporary_ + ": " + std::strerror(errno));
    }

    void commit()
    {
        if (std::rename(temporary_.c_str(), path_.c_str()) != 0)
            throw std::runtime_error("cannot rename " + temporary_ + " to " + path_ + ": " + std::strerror(errno));
        committed_ = true;
    }

private:
    std::string path_;
    std::string temporary_;
    bool committed_ = false;
};

std::string changeList(const Model& model, const Search& search)
{
    const Snapshot& s = *model.snapshot;
    std::string text = "qskew-changes 1 " + s.block + " " + s.checksum + "\n";

    std::vector<int> order(model.movableCount());
    for (int m = 0; m < model.movableCount(); ++m)
        order[m] = m;
    std::sort(order.begin(), order.end(), [&](int a, int b) {
        const std::string& first = s.sinks[model.movableSink[a]].pin;
        const std::string& second = s.sinks[model.movableSink[b]].pin;
        return first != second ? first < second : a < b;
    });
    for (int m : order) {
        int edit = search.choice()[m];
        if (edit < 0)
            continue;
        for (const ChangeRecord& record : s.edits[edit].records) {
            for (std::size_t i = 0; i < record.fields.size(); ++i)
                text += (i ? " " : "") + record.fields[i];
            text += "\n";
        }
    }
    return text;
}

std::string predictTable(const Model& model, const Search& search)
{
    const Snapshot& s = *model.snapshot;
    int scenes = model.scenes;
    std::string text = "qskew-predict 1 " + s.block + "\n";

    // List the shift of every sink that moves
    std::vector<std::vector<Time>> shift = search.shifts();
    std::vector<int> sinks;
    for (int pos = 0; pos < model.sinkCount(); ++pos) {
        if (s.sinks[model.sinkAt[pos]].kind == SinkKind::Node)
            continue;
        bool moves = false;
        for (int c = 0; c < scenes; ++c)
            moves = moves || shift[c][pos] != 0;
        if (moves)
            sinks.push_back(model.sinkAt[pos]);
    }
    std::sort(sinks.begin(), sinks.end(), [&](int a, int b) { return s.sinks[a].pin < s.sinks[b].pin; });
    for (int sink : sinks)
        for (int c = 0; c < scenes; ++c)
            text += "shift " + s.sinks[sink].pin + " " + s.scenes[c].name + " " +
                    formatTime(shift[c][model.position[sink]]) + "\n";

    // List the endpoints whose slack changes
    std::vector<int> setupOf(s.endpoints.size() * scenes, -1), holdOf(s.endpoints.size() * scenes, -1);
    for (int i = 0; i < static_cast<int>(model.checks.size()); ++i) {
        const Check& check = model.checks[i];
        if (check.kind == CheckKind::Endpoint)
            (check.hold ? holdOf : setupOf)[check.endpoint * scenes + check.scene] = i;
    }
    std::vector<int> endpoints(s.endpoints.size());
    for (std::size_t e = 0; e < endpoints.size(); ++e)
        endpoints[e] = static_cast<int>(e);
    std::sort(endpoints.begin(), endpoints.end(),
              [&](int a, int b) { return s.endpoints[a].pin < s.endpoints[b].pin; });
    auto start = [&](int check) { return check < 0 ? std::string("-") : formatTime(model.checks[check].start); };
    auto after = [&](int check) { return check < 0 ? std::string("-") : formatTime(search.slack(check)); };
    for (int e : endpoints) {
        for (int c = 0; c < scenes; ++c) {
            int setup = setupOf[e * scenes + c];
            int hold = holdOf[e * scenes + c];
            bool changed = (setup >= 0 && search.slack(setup) != model.checks[setup].start) ||
                           (hold >= 0 && search.slack(hold) != model.checks[hold].start);
            if (!changed)
                continue;
            text += "predict " + s.endpoints[e].pin + " " + s.scenes[c].name + " " + start(setup) + " " +
                    start(hold) + " " + after(setup) + " " + after(hold) + "\n";
        }
    }
    return text;
}

std::string unfixedReport(const Model& model, const std::vector<Unfixed>& unfixed)
{
    const Snapshot& s = *model.snapshot;
    std::string text = "# unfixed endpoints of " + s.block + ": " + std::to_string(unfixed.size()) + "\n";
    for (const Unfixed& entry : unfixed) {
        const Check& check = model.checks[entry.check];
        text += "unfixed " + s.endpoints[check.endpoint].pin + " " + s.scenes[check.scene].name +
                (check.hold ? " hold " : " setup ") + formatTime(entry.slack) + " " + formatTime(0) + " " +
                entry.cause + "\n";
        for (const std::string& line : entry.cycle)
            text += line + "\n";
    }
    return text;
}

}  // namespace

void writeOutputs(const Model& model, const Search& search, const std::vector<Unfixed>& unfixed,
                  const OutputPaths& paths)
{
    StagedFile changes(paths.changes), predict(paths.predict), report(paths.report);
    changes.write(changeList(model, search));
    predict.write(predictTable(model, search));
    report.write(unfixedReport(model, unfixed));
    report.commit();
    predict.commit();
    changes.commit();
}

}  // namespace qskew
