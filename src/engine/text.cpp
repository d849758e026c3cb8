// Text helpers
#include "text.hpp"

#include <cerrno>
#include <cstring>
#include <fstream>
#include <sstream>

namespace qskew {

InputError::InputError(const std::string& file, int line, const std::string& message)
    : std::runtime_error(file + ":" + std::to_string(line) + ": " + message)
{
}

LineReader::LineReader(std::string path, std::string text)
    : path_(std::move(path)), text_(std::move(text))
{
}

void LineReader::fail(const std::string& message) const
{
    throw InputError(path_, line_, message);
}

bool LineReader::next()
{
    while (offset_ < text_.size()) {
        std::size_t end = text_.find('\n', offset_);
        if (end == std::string::npos)
            end = text_.size();
        std::string_view body(text_.data() + offset_, end - offset_);
        offset_ = end + 1;
        ++line_;

        // Split on blanks and refuse control characters
        fields_.clear();
        std::size_t start = 0;
        bool inField = false;
        for (std::size_t i = 0; i < body.size(); ++i) {
            unsigned char c = static_cast<unsigned char>(body[i]);
            bool blank = (c == ' ' || c == '\t');
            if (!blank && (c < 0x20 || c >= 0x7f))
                fail("control or non-ASCII character in line");
            if (blank && inField) {
                fields_.push_back(body.substr(start, i - start));
                inField = false;
            } else if (!blank && !inField) {
                start = i;
                inField = true;
            }
        }
        if (inField)
            fields_.push_back(body.substr(start));

        if (fields_.empty() || fields_[0][0] == '#')
            continue;
        return true;
    }
    return false;
}

std::string readFile(const std::string& path)
{
    std::ifstream stream(path, std::ios::binary);
    if (!stream)
        throw InputError(path, 0, std::string("cannot open: ") + std::strerror(errno));
    std::ostringstream buffer;
    buffer << stream.rdbuf();
    return buffer.str();
}

// Parse [-]digits[.digits] with a bounded number of decimals
static bool scanDecimal(std::string_view text, int maxDecimals, bool& negative,
                        std::uint64_t& whole, std::uint64_t& fraction, int& decimals)
{
    std::size_t i = 0;
    negative = false;
    if (i < text.size() && text[i] == '-') {
        negative = true;
        ++i;
    }
    std::size_t digitsStart = i;
    whole = 0;
    while (i < text.size() && text[i] >= '0' && text[i] <= '9') {
        if (whole > 100000000000ULL)
            return false;
        whole = whole * 10 + static_cast<unsigned>(text[i] - '0');
        ++i;
    }
    if (i == digitsStart)
        return false;
    fraction = 0;
    decimals = 0;
    if (i < text.size() && text[i] == '.') {
        ++i;
        std::size_t fractionStart = i;
        while (i < text.size() && text[i] >= '0' && text[i] <= '9') {
            if (decimals == maxDecimals)
                return false;
            fraction = fraction * 10 + static_cast<unsigned>(text[i] - '0');
            ++decimals;
            ++i;
        }
        if (i == fractionStart)
            return false;
    }
    return i == text.size();
}

bool parseTime(std::string_view text, Time& value)
{
    bool negative;
    std::uint64_t whole, fraction;
    int decimals;
    if (!scanDecimal(text, 3, negative, whole, fraction, decimals))
        return false;
    while (decimals < 3) {
        fraction *= 10;
        ++decimals;
    }
    Time magnitude = static_cast<Time>(whole) * kTimeScale + static_cast<Time>(fraction);
    value = negative ? -magnitude : magnitude;
    return true;
}

bool parseDecimal(std::string_view text, int maxDecimals, double& value)
{
    bool negative;
    std::uint64_t whole, fraction;
    int decimals;
    if (!scanDecimal(text, maxDecimals, negative, whole, fraction, decimals))
        return false;
    double scale = 1.0;
    for (int i = 0; i < decimals; ++i)
        scale *= 10.0;
    double magnitude = static_cast<double>(whole) + static_cast<double>(fraction) / scale;
    value = negative ? -magnitude : magnitude;
    return true;
}

bool parseInteger(std::string_view text, long long& value)
{
    std::size_t i = 0;
    bool negative = false;
    if (i < text.size() && text[i] == '-') {
        negative = true;
        ++i;
    }
    if (i == text.size() || text.size() - i > 12)
        return false;
    long long magnitude = 0;
    for (; i < text.size(); ++i) {
        if (text[i] < '0' || text[i] > '9')
            return false;
        magnitude = magnitude * 10 + (text[i] - '0');
    }
    value = negative ? -magnitude : magnitude;
    return true;
}

std::string formatTime(Time value)
{
    std::string sign = value < 0 ? "-" : "";
    std::uint64_t magnitude = value < 0 ? static_cast<std::uint64_t>(-value)
                                        : static_cast<std::uint64_t>(value);
    char fraction[8];
    std::snprintf(fraction, sizeof fraction, "%03llu",
                  static_cast<unsigned long long>(magnitude % kTimeScale));
    return sign + std::to_string(magnitude / kTimeScale) + "." + fraction;
}

std::vector<std::string> split(std::string_view text, char separator)
{
    std::vector<std::string> parts;
    std::size_t start = 0;
    while (true) {
        std::size_t end = text.find(separator, start);
        if (end == std::string_view::npos) {
            parts.emplace_back(text.substr(start));
            return parts;
        }
        parts.emplace_back(text.substr(start, end - start));
        start = end + 1;
    }
}

}  // namespace qskew
