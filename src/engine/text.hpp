// Text helpers
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <string_view>
#include <vector>

namespace qskew {

// Times are held in thousandths of a picosecond so that sums stay exact.
using Time = std::int64_t;
constexpr Time kTimeScale = 1000;

class InputError : public std::runtime_error {
public:
    InputError(const std::string& file, int line, const std::string& message);
};

class LineReader {
public:
    LineReader(std::string path, std::string text);

    bool next();
    int line() const { return line_; }
    const std::vector<std::string_view>& fields() const { return fields_; }
    const std::string& path() const { return path_; }
    [[noreturn]] void fail(const std::string& message) const;

private:
    std::string path_;
    std::string text_;
    std::size_t offset_ = 0;
    int line_ = 0;
    std::vector<std::string_view> fields_;
};

std::string readFile(const std::string& path);

bool parseTime(std::string_view text, Time& value);
bool parseDecimal(std::string_view text, int maxDecimals, double& value);
bool parseInteger(std::string_view text, long long& value);
std::string formatTime(Time value);
std::vector<std::string> split(std::string_view text, char separator);

// Division rounded toward minus infinity, for step bounds.
inline std::int64_t floorDiv(std::int64_t numerator, std::int64_t denominator)
{
    std::int64_t quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
        --quotient;
    return quotient;
}

inline std::int64_t floorMod(std::int64_t numerator, std::int64_t denominator)
{
    return numerator - floorDiv(numerator, denominator) * denominator;
}

}  // namespace qskew
