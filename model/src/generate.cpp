// Synthetic content

#include "bvm/generate.h"

#include <algorithm>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

namespace bvm {

namespace {

struct Generator {
    const char* name;
    std::set<std::string> options;
    std::function<uint16_t(const CaseSpec&, Random&, unsigned x, unsigned y)> code;
    std::function<Image(const CaseSpec&, unsigned index)> frame = nullptr;
};

unsigned option(const CaseSpec& spec, const std::string& key, unsigned fallback)
{
    auto it = spec.options.find(key);
    if (it == spec.options.end())
        return fallback;
    uint64_t value = parse_number(key, it->second);
    if (value > 0xFFFF)
        throw FormatError("generator option " + key + " = " + it->second + " is too large");
    return unsigned(value);
}

std::string text_option(const CaseSpec& spec, const std::string& key)
{
    auto it = spec.options.find(key);
    if (it == spec.options.end() || it->second.empty())
        throw FormatError("generator " + spec.generator + " needs option " + key);
    return it->second;
}

// Read frame first + index of a raw frame file
Image read_file_frame(const CaseSpec& spec, unsigned index)
{
    const std::string path = text_option(spec, "path");
    std::ifstream in(path, std::ios::binary | std::ios::ate);
    if (!in)
        throw FormatError("cannot open " + path);
    const uint64_t bytes = uint64_t(in.tellg());
    const uint64_t frame_bytes = uint64_t(spec.width) * spec.height * 2;
    if (bytes == 0 || bytes % frame_bytes != 0)
        throw FormatError(path + ": " + std::to_string(bytes) + " bytes is not a whole number of " +
                          std::to_string(spec.width) + " x " + std::to_string(spec.height) + " frames");
    const uint64_t frame = uint64_t(option(spec, "first", 0)) + index;
    if (frame >= bytes / frame_bytes)
        throw FormatError(path + ": frame " + std::to_string(frame) + " asked, the file holds " +
                          std::to_string(bytes / frame_bytes));

    std::vector<unsigned char> data(frame_bytes);
    in.seekg(std::streamoff(frame * frame_bytes));
    if (!in.read(reinterpret_cast<char*>(data.data()), std::streamsize(frame_bytes)))
        throw FormatError(path + ": read of frame " + std::to_string(frame) + " failed");
    Image image(spec.width, spec.height);
    for (size_t i = 0; i < image.pixels.size(); ++i) {
        const uint16_t code = uint16_t(data[2 * i] | data[2 * i + 1] << 8);
        if (code > kCodeMax)
            throw FormatError(path + ": sample " + std::to_string(i) + " of frame " + std::to_string(frame) +
                              " is above 1023");
        image.pixels[i] = code;
    }
    return image;
}

// Return a ramp position in 1/65536 steps of code
uint64_t ramp_position(const CaseSpec& spec, unsigned x, unsigned y, unsigned low, unsigned high)
{
    const bool vertical = option(spec, "vertical", 0) != 0;
    const unsigned along = vertical ? y : x;
    const unsigned length = vertical ? spec.height : spec.width;
    return (uint64_t(low) << 16) + (uint64_t(high - std::min(high, low)) << 16) * along / std::max(1u, length - 1);
}

const std::vector<Generator>& generators()
{
    static const std::vector<Generator> table = {
        {"flat", {"code"}, [](const CaseSpec& s, Random&, unsigned, unsigned) { return uint16_t(option(s, "code", 512)); }},

        {"ramp", {"low", "high", "vertical"},
         [](const CaseSpec& s, Random&, unsigned x, unsigned y) {
             const unsigned low = option(s, "low", 200), high = option(s, "high", 215);
             const bool vertical = option(s, "vertical", 0) != 0;
             const unsigned along = vertical ? y : x, length = vertical ? s.height : s.width;
             return uint16_t(low + (high - std::min(high, low) + 1) * along / length);
         }},

        {"dither", {"low", "high", "vertical"},
         [](const CaseSpec& s, Random& random, unsigned x, unsigned y) {
             const uint64_t position = ramp_position(s, x, y, option(s, "low", 300), option(s, "high", 340));
             return uint16_t((position + (random.next() & 0xFFFF)) >> 16);
         }},

        {"noise", {"mean", "amplitude"},
         [](const CaseSpec& s, Random& random, unsigned, unsigned) {
             const int mean = int(option(s, "mean", 512)), amplitude = int(option(s, "amplitude", 8));
             return uint16_t(mean - amplitude + int(random.below(unsigned(2 * amplitude + 1))));
         }},

        {"edges", {"low", "high", "period"},
         [](const CaseSpec& s, Random&, unsigned x, unsigned y) {
             const unsigned period = std::max(1u, option(s, "period", 40));
             return uint16_t((x / period + y / period) & 1 ? option(s, "high", 700) : option(s, "low", 100));
         }},

        {"split", {"left", "right", "column", "dither"},
         [](const CaseSpec& s, Random& random, unsigned x, unsigned) {
             if (x >= option(s, "column", s.width / 2))
                 return uint16_t(option(s, "right", 433));
             return uint16_t(option(s, "left", 400) + (option(s, "dither", 0) ? random.below(2) : 0));
         }},

        // Tiles of 15 x 15 whose centre window holds 100 low and 125 high codes, with a high 3 x 3 centre
        {"end_of_range", {"low", "high"},
         [](const CaseSpec& s, Random&, unsigned x, unsigned y) {
             const unsigned u = x % 15, v = y % 15;
             const bool low = v < 6 || (v == 6 && (u < 6 || (u >= 9 && u < 13)));
             return uint16_t(low ? option(s, "low", 100) : option(s, "high", 131));
         }},

        // Bands of a few codes each, 64 pixels wide, or four horizontal strips with bands of 1 to 4 codes
        {"bands", {"low", "codes", "band", "strips", "vertical"},
         [](const CaseSpec& s, Random&, unsigned x, unsigned y) {
             const bool vertical = option(s, "vertical", 0) != 0;
             const unsigned along = vertical ? y : x, across = vertical ? x : y;
             const unsigned codes = option(s, "strips", 0) ? 1 + 4 * across / (vertical ? s.width : s.height)
                                                           : option(s, "codes", 4);
             return uint16_t(option(s, "low", 400) + codes * (along / std::max(1u, option(s, "band", 64))));
         }},

        // Tiles of 15 x 15 made of nine 5 x 5 blocks, so that every window holds each block once. The
        // blocks default to the four lowest and four highest codes of a window spanning 'span' codes.
        {"tiles", {"low", "span", "c0", "c1", "c2", "c3", "c4", "c5", "c6", "c7", "c8"},
         [](const CaseSpec& s, Random&, unsigned x, unsigned y) {
             const unsigned low = option(s, "low", 400), high = low + std::max(3u, option(s, "span", 31));
             const unsigned defaults[9] = {low, low + 1, low + 2, low + 3, high - 3, high - 2, high - 1, high, low};
             const unsigned block = (y % 15) / 5 * 3 + (x % 15) / 5;
             return uint16_t(option(s, "c" + std::to_string(block), defaults[block]));
         }},

        {"mixed", {"low", "high"},
         [](const CaseSpec& s, Random& random, unsigned x, unsigned y) {
             if (y < s.height / 2) {
                 const unsigned low = option(s, "low", 180), high = option(s, "high", 196);
                 return uint16_t(low + (high - low + 1) * x / s.width);
             }
             if (x < s.width / 2)
                 return uint16_t((((uint64_t(520) << 16) + (uint64_t(24) << 16) * y / s.height) + (random.next() & 0xFFFF)) >> 16);
             const bool inside = x > s.width * 5 / 8 && x < s.width * 7 / 8 && y > s.height * 5 / 8 && y < s.height * 7 / 8;
             return uint16_t(inside ? 900 : 600 - 40 + int(random.below(81)));
         }},

        // Frames of a raw frame file, such as the frames that a clip sign-off keeps
        {"file", {"path", "first"}, {}, read_file_frame},
    };
    return table;
}

const Generator& find_generator(const std::string& name)
{
    for (const Generator& g : generators())
        if (name == g.name)
            return g;
    throw FormatError("unknown generator '" + name + "'");
}

}  // namespace

uint64_t Random::next()
{
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

std::vector<std::string> generator_names()
{
    std::vector<std::string> names;
    for (const Generator& g : generators())
        names.push_back(g.name);
    return names;
}

CaseSpec make_case(const std::string& generator, uint64_t seed, unsigned width, unsigned height,
                   const KeyValues& options)
{
    CaseSpec spec;
    spec.name = generator;
    spec.generator = generator;
    spec.seed = seed;
    spec.width = spec.params.width = width;
    spec.height = spec.params.height = height;

    const Generator& g = find_generator(generator);
    for (const auto& [key, value] : options) {
        if (key == "step") {
            spec.options[key] = value;
            continue;
        }
        if (!g.options.count(key))
            throw FormatError("generator " + generator + " takes no option '" + key + "'");
        spec.options[key] = value;
    }
    return spec;
}

CaseSpec read_case(const std::string& path)
{
    const KeyValues values = read_key_values(path);
    const std::string folder = path.find('/') == std::string::npos ? "." : path.substr(0, path.rfind('/'));
    auto take = [&](const char* key, uint64_t fallback) {
        auto it = values.find(key);
        return it == values.end() ? fallback : parse_number(key, it->second);
    };
    if (!values.count("generator"))
        throw FormatError(path + ": no generator given");

    KeyValues options;
    KeyValues expect;
    KeyValues expect_min;
    Params params;
    for (const auto& [key, value] : values) {
        if (key == "generator" || key == "seed" || key == "frames" || key == "width" || key == "height" ||
            key == "restart")
            continue;
        if (key.rfind("expect.min.", 0) == 0) {
            expect_min[key.substr(11)] = value;
            continue;
        }
        if (key.rfind("expect.", 0) == 0) {
            expect[key.substr(7)] = value;
            continue;
        }
        if (!apply_param(params, key, value, folder))
            options[key] = value;
    }

    // Take a relative path option from the case file's folder, as a contrast table file is taken
    auto frames_file = options.find("path");
    if (frames_file != options.end() && !frames_file->second.empty() && frames_file->second[0] != '/')
        frames_file->second = folder + "/" + frames_file->second;

    CaseSpec spec = make_case(values.at("generator"), take("seed", 1), unsigned(take("width", 240)),
                              unsigned(take("height", 240)), options);
    const std::string file = path.substr(path.rfind('/') + 1);
    spec.name = file.substr(0, file.find('.'));
    spec.frames = unsigned(take("frames", 1));
    if (values.count("restart"))
        spec.restart = parse_restart_list(path + ": restart", values.at("restart"), spec.frames);
    spec.expect = expect;
    spec.expect_min = expect_min;
    params.width = spec.width;
    params.height = spec.height;
    spec.params = params;
    if (!format_is_valid(spec.width, spec.height))
        throw FormatError(path + ": frame size outside the block's formats");
    return spec;
}

std::vector<bool> parse_restart_list(const std::string& key, const std::string& list, unsigned frames)
{
    std::vector<bool> restart(frames, false);
    std::string item;
    std::istringstream items(list);
    while (std::getline(items, item, ',')) {
        const size_t begin = item.find_first_not_of(" \t");
        const size_t end = item.find_last_not_of(" \t");
        if (begin == std::string::npos)
            continue;
        const uint64_t index = parse_number(key, item.substr(begin, end - begin + 1));
        if (index >= frames)
            throw FormatError(key + ": frame " + std::to_string(index) + " is beyond the " + std::to_string(frames) +
                              " frame(s)");
        restart[index] = true;
    }
    return restart;
}

Image generate_frame(const CaseSpec& spec, unsigned index)
{
    const Generator& g = find_generator(spec.generator);
    Random random(spec.seed * 0x100000001B3ull + index);
    const unsigned step = option(spec, "step", 0);
    if (g.frame) {
        Image image = g.frame(spec, index);
        for (uint16_t& code : image.pixels)
            code = uint16_t(std::min<unsigned>(kCodeMax, code + index * step));
        return image;
    }
    Image image(spec.width, spec.height);
    for (unsigned y = 0; y < spec.height; ++y)
        for (unsigned x = 0; x < spec.width; ++x)
            image.at(x, y) = uint16_t(std::min<unsigned>(kCodeMax, g.code(spec, random, x, y) + index * step));
    return image;
}

}  // namespace bvm
