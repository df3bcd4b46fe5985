// File formats

#include "bvm/io.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace bvm {

namespace {

std::string trim(const std::string& text)
{
    size_t begin = 0, end = text.size();
    while (begin < end && std::isspace(static_cast<unsigned char>(text[begin])))
        ++begin;
    while (end > begin && std::isspace(static_cast<unsigned char>(text[end - 1])))
        --end;
    return text.substr(begin, end - begin);
}

std::vector<std::string> split_list(const std::string& text)
{
    std::vector<std::string> items;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        items.push_back(trim(item));
    return items;
}

bool indexed_key(const std::string& key, const std::string& stem, int count, int* index)
{
    if (key.size() != stem.size() + 1 || key.compare(0, stem.size(), stem) != 0)
        return false;
    const char digit = key.back();
    if (digit < '0' || digit >= char('0' + count))
        return false;
    *index = digit - '0';
    return true;
}

uint64_t limited(const std::string& key, const std::string& value, uint64_t max)
{
    uint64_t number = parse_number(key, value);
    if (number > max)
        throw FormatError(key + " = " + value + " is above " + std::to_string(max));
    return number;
}

Taps parse_taps(const std::string& key, const std::string& value)
{
    std::vector<std::string> items = split_list(value);
    if (items.size() != 4)
        throw FormatError(key + " needs four comma-separated taps");
    Taps taps{};
    for (int i = 0; i < 4; ++i)
        taps[i] = uint8_t(limited(key, items[i], 255));
    return taps;
}

std::string table_path(const std::string& value, const std::string& folder)
{
    if (!value.empty() && value[0] != '/' && !folder.empty())
        return folder + "/" + value;
    return value;
}

ContrastSteps parse_steps(const std::string& key, const std::string& value, const std::string& folder)
{
    if (value == "default")
        return default_contrast_tables();
    if (value.rfind("constant:", 0) == 0) {
        ContrastSteps tables{};
        for (ContrastTable& table : tables)
            table.fill(uint16_t(limited(key, value.substr(9), 65535)));
        return tables;
    }
    return read_contrast_file(table_path(value, folder));
}

ContrastTable parse_step(const std::string& key, const std::string& value, const std::string& folder, int step)
{
    if (value == "default")
        return default_contrast_table(unsigned(step));
    if (value.rfind("constant:", 0) == 0) {
        ContrastTable table{};
        table.fill(uint16_t(limited(key, value.substr(9), 65535)));
        return table;
    }
    return read_contrast_step_file(table_path(value, folder));
}

// Decode contrast, contrast<s>, contrast_step<k> and contrast<s>_step<k>, with -1 for every
bool contrast_key(const std::string& key, int* scale, int* step)
{
    const std::string stem = "contrast";
    if (key.compare(0, stem.size(), stem) != 0)
        return false;
    size_t at = stem.size();
    *scale = -1;
    *step = -1;
    if (at < key.size() && key[at] >= '0' && key[at] < char('0' + kScales))
        *scale = key[at++] - '0';
    const std::string suffix = "_step";
    if (key.compare(at, suffix.size(), suffix) == 0) {
        at += suffix.size();
        if (at >= key.size() || key[at] < '1' || key[at] > char('0' + kSteps))
            return false;
        *step = key[at++] - '0';
    }
    return at == key.size();
}

int key_rank(const std::string& key)
{
    int scale = 0, step = 0;
    if (!contrast_key(key, &scale, &step))
        return 0;
    return (scale >= 0 ? 1 : 0) + (step >= 0 ? 2 : 0);
}

}  // namespace

bool KeyOrder::operator()(const std::string& a, const std::string& b) const
{
    const int rank_a = key_rank(a), rank_b = key_rank(b);
    return rank_a != rank_b ? rank_a < rank_b : a < b;
}

KeyValues read_key_values(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw FormatError("cannot open " + path);
    KeyValues values;
    std::string line;
    for (int number = 1; std::getline(in, line); ++number) {
        line = trim(line.substr(0, line.find('#')));
        if (line.empty())
            continue;
        const size_t eq = line.find('=');
        if (eq == std::string::npos)
            throw FormatError(path + ":" + std::to_string(number) + ": expected key = value");
        const std::string key = trim(line.substr(0, eq));
        if (values.count(key))
            throw FormatError(path + ":" + std::to_string(number) + ": " + key + " given twice");
        values[key] = trim(line.substr(eq + 1));
    }
    return values;
}

uint64_t parse_number(const std::string& key, const std::string& value)
{
    try {
        size_t used = 0;
        uint64_t number = std::stoull(value, &used, 0);
        if (used == value.size() && !value.empty() && value[0] != '-')
            return number;
    } catch (const std::exception&) {
    }
    throw FormatError(key + ": not a number: '" + value + "'");
}

bool apply_param(Params& params, const std::string& key, const std::string& value, const std::string& folder)
{
    int index = 0;
    if (key == "width") {
        params.width = unsigned(limited(key, value, kMaxWidth));
    } else if (key == "height") {
        params.height = unsigned(limited(key, value, kMaxHeight));
    } else if (key == "scale_enable") {
        params.scale_enable = uint8_t(limited(key, value, 0x1F));
    } else if (key == "percentile") {
        params.percentile = uint16_t(limited(key, value, 0xFFFF));
    } else if (key == "percentile2") {
        params.percentile2 = uint16_t(limited(key, value, 0xFFFF));
    } else if (key == "persist_threshold") {
        params.persist_threshold = uint8_t(limited(key, value, 0xFF));
    } else if (key == "grad_threshold") {
        params.grad_threshold.fill(uint16_t(limited(key, value, 0x1FFF)));
    } else if (indexed_key(key, "grad_threshold", kScales, &index)) {
        params.grad_threshold[index] = uint16_t(limited(key, value, 0x1FFF));
    } else if (key == "scale_weight") {
        params.scale_weight.fill(uint8_t(limited(key, value, 0xFF)));
    } else if (indexed_key(key, "scale_weight", kScales, &index)) {
        params.scale_weight[index] = uint8_t(limited(key, value, 0xFF));
    } else if (indexed_key(key, "decim_h", kScales - 1, &index)) {
        params.decim_h[index] = parse_taps(key, value);
    } else if (indexed_key(key, "decim_v", kScales - 1, &index)) {
        params.decim_v[index] = parse_taps(key, value);
    } else if (key == "decim_shift") {
        params.decim_shift.fill(uint8_t(limited(key, value, 15)));
    } else if (indexed_key(key, "decim_shift", kScales - 1, &index)) {
        params.decim_shift[index] = uint8_t(limited(key, value, 15));
    } else if (int scale = 0, step = 0; contrast_key(key, &scale, &step)) {
        for (int s = 0; s < kScales; ++s) {
            if (scale >= 0 && s != scale)
                continue;
            if (step < 0)
                params.contrast[s] = parse_steps(key, value, folder);
            else
                params.contrast[s][step - 1] = parse_step(key, value, folder, step);
        }
    } else {
        return false;
    }
    return true;
}

Params read_params(const std::string& path)
{
    const std::string folder = path.find('/') == std::string::npos ? "." : path.substr(0, path.rfind('/'));
    Params params;
    for (const auto& [key, value] : read_key_values(path))
        if (!apply_param(params, key, value, folder))
            throw FormatError(path + ": unknown parameter " + key);
    if (!format_is_valid(params.width, params.height))
        throw FormatError(path + ": frame size " + std::to_string(params.width) + " x " +
                          std::to_string(params.height) + " is outside the block's formats");
    return params;
}

std::vector<uint16_t> read_table_entries(const std::string& path, size_t entries)
{
    std::ifstream in(path);
    if (!in)
        throw FormatError("cannot open contrast table " + path);
    std::vector<uint16_t> values;
    std::string line;
    for (int number = 1; std::getline(in, line); ++number) {
        std::istringstream tokens(line.substr(0, line.find('#')));
        std::string token;
        while (tokens >> token) {
            if (values.size() == entries)
                throw FormatError(path + ":" + std::to_string(number) + ": more than " + std::to_string(entries) +
                                  " entries");
            const bool digits = token.size() <= 5 && token.find_first_not_of("0123456789") == std::string::npos;
            if (!digits || std::stoul(token) > 65535)
                throw FormatError(path + ":" + std::to_string(number) + ": '" + token +
                                  "' is not a decimal entry from 0 to 65535");
            values.push_back(uint16_t(std::stoul(token)));
        }
    }
    if (values.size() != entries)
        throw FormatError(path + ": " + std::to_string(values.size()) + " entries, expected " +
                          std::to_string(entries));
    return values;
}

ContrastSteps read_contrast_file(const std::string& path)
{
    const std::vector<uint16_t> values = read_table_entries(path, size_t(kSteps) * kContrastEntries);
    ContrastSteps tables{};
    for (int k = 0; k < kSteps; ++k)
        std::copy_n(values.begin() + k * kContrastEntries, kContrastEntries, tables[k].begin());
    return tables;
}

ContrastTable read_contrast_step_file(const std::string& path)
{
    const std::vector<uint16_t> values = read_table_entries(path, kContrastEntries);
    ContrastTable table{};
    std::copy(values.begin(), values.end(), table.begin());
    return table;
}

std::vector<Image> read_raw_frames(const std::string& path, unsigned width, unsigned height)
{
    std::ifstream in(path, std::ios::binary);
    if (!in)
        throw FormatError("cannot open " + path);
    std::vector<unsigned char> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    const size_t frame_bytes = size_t(width) * height * 2;
    if (bytes.empty() || bytes.size() % frame_bytes != 0)
        throw FormatError(path + ": " + std::to_string(bytes.size()) + " bytes is not a whole number of " +
                          std::to_string(width) + " x " + std::to_string(height) + " frames");
    std::vector<Image> frames;
    for (size_t base = 0; base < bytes.size(); base += frame_bytes) {
        Image frame(width, height);
        for (size_t i = 0; i < frame.pixels.size(); ++i) {
            uint16_t code = uint16_t(bytes[base + 2 * i] | bytes[base + 2 * i + 1] << 8);
            if (code > kCodeMax)
                throw FormatError(path + ": sample " + std::to_string(i) + " of frame " +
                                  std::to_string(frames.size()) + " is above 1023");
            frame.pixels[i] = code;
        }
        frames.push_back(std::move(frame));
    }
    return frames;
}

void write_raw_frames(const std::string& path, const std::vector<Image>& frames)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        throw FormatError("cannot write " + path);
    for (const Image& frame : frames)
        for (uint16_t code : frame.pixels) {
            const char bytes[2] = {char(code & 0xFF), char(code >> 8)};
            out.write(bytes, 2);
        }
    if (!out)
        throw FormatError("write failed on " + path);
}

std::vector<uint32_t> read_words(const std::string& path)
{
    std::ifstream in(path, std::ios::binary);
    if (!in)
        throw FormatError("cannot open " + path);
    std::vector<unsigned char> bytes((std::istreambuf_iterator<char>(in)), std::istreambuf_iterator<char>());
    if (bytes.size() % 4 != 0)
        throw FormatError(path + ": size is not a whole number of 32-bit words");
    std::vector<uint32_t> words(bytes.size() / 4);
    for (size_t i = 0; i < words.size(); ++i)
        words[i] = uint32_t(bytes[4 * i]) | uint32_t(bytes[4 * i + 1]) << 8 | uint32_t(bytes[4 * i + 2]) << 16 |
                   uint32_t(bytes[4 * i + 3]) << 24;
    return words;
}

void write_words(const std::string& path, const std::vector<uint32_t>& words)
{
    std::ofstream out(path, std::ios::binary);
    if (!out)
        throw FormatError("cannot write " + path);
    for (uint32_t word : words) {
        const char bytes[4] = {char(word), char(word >> 8), char(word >> 16), char(word >> 24)};
        out.write(bytes, 4);
    }
    if (!out)
        throw FormatError("write failed on " + path);
}

}  // namespace bvm
