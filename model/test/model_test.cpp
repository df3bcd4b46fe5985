// Model unit tests

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "bvm/algorithm.h"
#include "bvm/block.h"
#include "bvm/generate.h"
#include "bvm/io.h"
#include "bvm/record.h"

using namespace bvm;

namespace {

struct Failure {
    std::string text;
};

#define CHECK(cond)                                                                                     \
    do {                                                                                                \
        if (!(cond))                                                                                    \
            throw Failure{std::string(__FILE__ ":") + std::to_string(__LINE__) + ": " #cond};           \
    } while (0)

#define CHECK_EQ(a, b)                                                                                  \
    do {                                                                                                \
        const auto value_a = (a);                                                                       \
        const auto value_b = (b);                                                                       \
        if (!(value_a == value_b)) {                                                                    \
            std::ostringstream text;                                                                    \
            text << __FILE__ << ":" << __LINE__ << ": " #a " == " #b " (" << value_a << " vs " << value_b \
                 << ")";                                                                                \
            throw Failure{text.str()};                                                                  \
        }                                                                                               \
    } while (0)

struct Options {
    std::string cases = "tests/cases";
    std::string tools;
    std::string contrast_script = "tools/contrast_table.py";
    std::string build = "build/model";
};

Options options;

struct Test {
    std::string name;
    std::function<void()> body;
};

std::vector<Test>& tests()
{
    static std::vector<Test> list;
    return list;
}

struct Register {
    Register(const char* name, std::function<void()> body) { tests().push_back({name, std::move(body)}); }
};

#define TEST(name)                                  \
    void test_##name();                             \
    Register register_##name(#name, test_##name);   \
    void test_##name()

Image image_from(unsigned width, unsigned height, const std::vector<uint16_t>& codes)
{
    Image image(width, height);
    image.pixels = codes;
    return image;
}

void send_frame(Block& block, const Image& frame, uint16_t tag, bool restart = false)
{
    for (unsigned y = 0; y < frame.height; ++y)
        for (unsigned x = 0; x < frame.width; ++x) {
            const bool sof = x == 0 && y == 0;
            block.pixel(frame.at(x, y), sof, x + 1 == frame.width, false, tag, sof && restart);
        }
}

void configure(Block& block, const Params& params)
{
    CHECK(block.reg_write(reg::kControl, 1));
    for (const RegWrite& w : param_writes(params, true))
        CHECK(block.reg_write(w.addr, w.data));
    CHECK(block.reg_write(reg::kCommit, 1));
}

Params small_params(unsigned width = 240, unsigned height = 240)
{
    Params params;
    params.width = width;
    params.height = height;
    return params;
}

unsigned folded_count(const Image& image, unsigned x, unsigned y, unsigned bin)
{
    unsigned count = 0;
    for (unsigned r = y >= 14 ? y - 14 : 0; r <= y; ++r)
        for (unsigned c = x >= 14 ? x - 14 : 0; c <= x; ++c)
            count += (image.at(c, r) & 31) == bin;
    return count;
}

std::string run_command(const std::string& command, int* status)
{
    std::string output;
    FILE* pipe = popen(command.c_str(), "r");
    if (!pipe)
        throw Failure{"cannot run: " + command};
    char buffer[4096];
    size_t got;
    while ((got = fread(buffer, 1, sizeof buffer, pipe)) > 0)
        output.append(buffer, got);
    int raw = pclose(pipe);
    *status = WIFEXITED(raw) ? WEXITSTATUS(raw) : -1;
    return output;
}

std::vector<std::string> case_files()
{
    std::vector<std::string> files;
    DIR* dir = opendir(options.cases.c_str());
    if (!dir)
        throw Failure{"cannot open case folder " + options.cases};
    while (dirent* entry = readdir(dir)) {
        std::string name = entry->d_name;
        if (name.size() > 5 && name.substr(name.size() - 5) == ".case")
            files.push_back(options.cases + "/" + name);
    }
    closedir(dir);
    std::sort(files.begin(), files.end());
    if (files.empty())
        throw Failure{"no case files in " + options.cases};
    return files;
}

// Decimation

TEST(decimate_clamps_edges_and_rounds)
{
    const Image input = image_from(4, 2, {100, 200, 300, 400, 0, 0, 0, 1023});
    const Image out = decimate(input, {1, 3, 3, 1}, {1, 3, 3, 1}, 4);
    CHECK_EQ(out.width, 2u);
    CHECK_EQ(out.height, 1u);
    CHECK_EQ(out.at(0, 0), 81);
    CHECK_EQ(out.at(1, 0), 425);
}

TEST(decimate_truncates_row_sum)
{
    const Image input = image_from(4, 2, {1, 1, 1, 1, 1, 1, 1, 1});
    const Image out = decimate(input, {0, 0, 0, 3}, {1, 0, 0, 0}, 0);
    CHECK_EQ(out.at(0, 0), 0);
    CHECK_EQ(out.at(1, 0), 0);
}

TEST(decimate_rounds_half_up)
{
    const Image input = image_from(4, 4, {3, 2, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9});
    const Image out = decimate(input, {4, 0, 0, 0}, {1, 0, 0, 0}, 1);
    CHECK_EQ(out.at(0, 0), 2);
    CHECK_EQ(out.at(1, 0), 1);
}

TEST(decimate_saturates)
{
    const Image input(8, 8, 1023);
    const Image out = decimate(input, {255, 255, 255, 255}, {255, 255, 255, 255}, 4);
    CHECK_EQ(out.at(3, 3), 1023);
    const Image flat = decimate(Image(8, 8, 1023), {1, 3, 3, 1}, {1, 3, 3, 1}, 4);
    CHECK_EQ(flat.at(0, 0), 1023);
}

TEST(decimate_odd_sizes_floor)
{
    const Image out = decimate(Image(15, 67, 10), {1, 3, 3, 1}, {1, 3, 3, 1}, 4);
    CHECK_EQ(out.width, 7u);
    CHECK_EQ(out.height, 33u);
    CHECK_EQ(out.at(6, 32), 10);
}

// Scale pipeline

TEST(column_histogram_overwrites_at_row_zero)
{
    ScalePipeline pipeline(32);
    pipeline.start_frame(15, 20);
    for (unsigned i = 0; i < 15 * 20; ++i)
        pipeline.push(7, nullptr);
    CHECK_EQ(unsigned(pipeline.column_histogram(0)[7]), 15u);

    pipeline.start_frame(15, 40);
    for (unsigned x = 0; x < 15; ++x)
        pipeline.push(uint16_t(100 + x), nullptr);
    const Bins& bins = pipeline.column_histogram(0);
    CHECK_EQ(unsigned(bins[100 & 31]), 1u);
    CHECK_EQ(unsigned(bins[7]), 0u);
    unsigned total = 0;
    for (uint8_t count : bins)
        total += count;
    CHECK_EQ(total, 1u);
}

TEST(column_histogram_subtracts_from_row_fifteen)
{
    ScalePipeline pipeline(32);
    pipeline.start_frame(15, 40);
    auto push_row = [&](unsigned y) {
        for (unsigned x = 0; x < 15; ++x)
            pipeline.push(uint16_t(x == 0 ? 100 + y : 7), nullptr);
    };
    for (unsigned y = 0; y < 15; ++y)
        push_row(y);
    for (unsigned y = 0; y < 15; ++y)
        CHECK_EQ(unsigned(pipeline.column_histogram(0)[(100 + y) & 31]), 1u);
    CHECK_EQ(unsigned(pipeline.column_histogram(3)[7]), 15u);

    push_row(15);
    CHECK_EQ(unsigned(pipeline.column_histogram(0)[100 & 31]), 0u);
    CHECK_EQ(unsigned(pipeline.column_histogram(0)[115 & 31]), 1u);
    CHECK_EQ(unsigned(pipeline.column_histogram(3)[7]), 15u);

    push_row(16);
    CHECK_EQ(unsigned(pipeline.column_histogram(0)[101 & 31]), 0u);
    CHECK_EQ(unsigned(pipeline.column_histogram(0)[116 & 31]), 1u);
}

TEST(window_reloads_at_column_zero)
{
    ScalePipeline pipeline(64);
    CaseSpec spec = make_case("noise", 11, 40, 30, {{"mean", "500"}, {"amplitude", "40"}});
    spec.width = 40;
    spec.height = 30;
    const Image image = generate_frame(spec, 0);
    pipeline.start_frame(40, 30);
    for (unsigned y = 0; y < 30; ++y) {
        for (unsigned x = 0; x < 40; ++x) {
            pipeline.push(image.at(x, y), nullptr);
            if (x == 0)
                CHECK(pipeline.window_bins() == pipeline.column_histogram(0));
            for (unsigned b = 0; b < 32; ++b)
                CHECK_EQ(unsigned(pipeline.window_bins()[b]), folded_count(image, x, y, b));
        }
    }
}

TEST(window_min_max_slides)
{
    Image image(40, 40, 500);
    image.at(20, 20) = 530;
    image.at(5, 30) = 480;
    ScalePipeline pipeline(64);
    pipeline.start_frame(40, 40);
    std::vector<Window> windows(40 * 40);
    Window window;
    for (unsigned y = 0; y < 40; ++y)
        for (unsigned x = 0; x < 40; ++x)
            if (pipeline.push(image.at(x, y), &window))
                windows[window.cy * 40 + window.cx] = window;
    auto at = [&](unsigned cx, unsigned cy) { return windows[cy * 40 + cx]; };
    CHECK_EQ(at(13, 13).max, 530u);
    CHECK_EQ(at(12, 13).max, 500u);
    CHECK_EQ(at(27, 27).max, 530u);
    CHECK_EQ(at(28, 27).max, 500u);
    CHECK_EQ(at(27, 28).max, 500u);
    CHECK_EQ(at(12, 23).min, 480u);
    CHECK_EQ(at(13, 23).min, 500u);
    CHECK_EQ(at(7, 32).min, 480u);
    CHECK_EQ(at(7, 22).min, 500u);
}

// Score engine

using CodeCounts = std::vector<std::pair<uint16_t, unsigned>>;

Bins bins_of(const CodeCounts& counts)
{
    Bins bins{};
    for (const auto& [code, count] : counts)
        bins[code & 31] = uint8_t(bins[code & 31] + count);
    return bins;
}

// A 15 x 15 frame holding the counts, with a flat 3 x 3 of the centre code so that g = 0
Image window_frame(const CodeCounts& counts, uint16_t centre)
{
    std::vector<uint16_t> codes;
    unsigned total = 0;
    for (const auto& [code, count] : counts) {
        unsigned left = code == centre ? count - 9 : count;
        codes.insert(codes.end(), left, code);
        total += count;
    }
    CHECK_EQ(total, 225u);
    Image image(15, 15);
    size_t next = 0;
    for (unsigned y = 0; y < 15; ++y)
        for (unsigned x = 0; x < 15; ++x)
            image.at(x, y) = (x >= 6 && x <= 8 && y >= 6 && y <= 8) ? centre : codes[next++];
    return image;
}

// Score the one centre of a window frame through the pipeline and the count check
unsigned score_window(const CodeCounts& counts, uint16_t centre, Params params = Params())
{
    FrameScorer scorer;
    const ScaleResult result = scorer.score_scale(window_frame(counts, centre), 0, params);
    CHECK_EQ(result.scored, 1u);
    CHECK_EQ(result.masked, 0u);
    CHECK_EQ(result.checked_windows, uint64_t(1));
    return result.map[0];
}

TEST(range_guard_at_span_31_and_32)
{
    CHECK(!is_masked(400, 431, 0, 48));
    CHECK(is_masked(400, 432, 0, 48));
    CHECK(is_masked(400, 433, 0, 48));
    CHECK(!is_masked(0, 31, 48, 48));
    CHECK(is_masked(0, 31, 49, 48));
}

TEST(four_code_band_edge)
{
    // 120 of 400 and 105 of 404: only k = 4 sees a count, 105 * C[4][400] = 105 * 3623 = 380415
    const CodeCounts counts = {{400, 120}, {404, 105}};
    const Neighbours n = neighbour_counts(400, bins_of(counts), 400, 404);
    for (int k = 0; k < 3; ++k) {
        CHECK_EQ(n.minus[k], 0u);
        CHECK_EQ(n.plus[k], 0u);
    }
    CHECK_EQ(n.minus[3], 0u);
    CHECK_EQ(n.plus[3], 105u);
    const StepWeights weights = step_weights(default_contrast_tables(), 400);
    CHECK_EQ(weights[3], 3623);
    CHECK_EQ(visibility(false, n, weights), 93u);

    // The same edge in a frame: left 8 columns 400, right 7 columns 404, g = 16
    Image image(15, 15, 400);
    for (unsigned y = 0; y < 15; ++y)
        for (unsigned x = 8; x < 15; ++x)
            image.at(x, y) = 404;
    CHECK_EQ(sobel_magnitude(image, 7, 7), 16u);
    FrameScorer scorer;
    const ScaleResult result = scorer.score_scale(image, 0, Params());
    CHECK_EQ(result.masked, 0u);
    CHECK_EQ(unsigned(result.map[0]), 93u);
}

TEST(end_of_range_rule_each_step)
{
    // Codes mn..mn+3 and mx-3..mx with mn = 100 and mx = 128 to 131. Past either end every
    // count is zero, although bins (v + k) mod 32 and (v - k) mod 32 hold codes at the other end.
    const unsigned low[4] = {40, 30, 20, 10};
    const unsigned high[4] = {50, 35, 25, 15};
    // Hand-worked visibility at the top (v = mx) and bottom (v = mn) end
    // top: max(35 C[1][mx], 25 C[2][mx], 15 C[3][mx]) = 25 C[2][mx], 76750 to 77350, gives 19
    // bottom: max(30 C[1][100], 20 C[2][100], 10 C[3][100]) = 20 * 3338 = 66760, gives 16
    const unsigned top_vis = 19, bottom_vis = 16;
    for (unsigned span = 28; span <= 31; ++span) {
        const uint16_t mn = 100, mx = uint16_t(100 + span);
        CodeCounts counts;
        for (int j = 0; j < 4; ++j) {
            counts.push_back({uint16_t(mn + j), low[j]});
            counts.push_back({uint16_t(mx - j), high[j]});
        }
        const Bins bins = bins_of(counts);

        const Neighbours top = neighbour_counts(mx, bins, mn, mx);
        const Neighbours bottom = neighbour_counts(mn, bins, mn, mx);
        for (unsigned k = 1; k <= 4; ++k) {
            CHECK_EQ(top.plus[k - 1], 0u);
            CHECK_EQ(top.minus[k - 1], k < 4 ? high[k] : 0u);
            CHECK_EQ(bottom.minus[k - 1], 0u);
            CHECK_EQ(bottom.plus[k - 1], k < 4 ? low[k] : 0u);

            // The bin past the end holds a code of the other end from k = 32 - span on
            const unsigned alias_top = bins[(mx + k) & 31];
            const unsigned alias_bottom = bins[(mn - k) & 31];
            CHECK_EQ(alias_top, k >= 32 - span ? low[span + k - 32] : 0u);
            CHECK_EQ(alias_bottom, k >= 32 - span ? high[span + k - 32] : 0u);
        }
        CHECK_EQ(score_window(counts, mx), top_vis);
        CHECK_EQ(score_window(counts, mn), bottom_vis);
        std::cout << "    span " << span << ": top " << top_vis << ", bottom " << bottom_vis << "\n";
    }

    // At span 28 the rule alone keeps k = 4 off the other end: 40 C[4][128] would give 60
    const CodeCounts span28 = {{100, 40}, {101, 30}, {102, 20}, {103, 10},
                               {128, 50}, {127, 35}, {126, 25}, {125, 15}};
    CHECK_EQ(unsigned(bins_of(span28)[132 & 31]), 40u);
    CHECK_EQ(default_contrast_table(4)[128], 6189);
}

TEST(eleven_bit_limits)
{
    // Codes 0, 1, 2 and 30, centre 2: v - 3 and v - 4 are -1 and -2, below every mn.
    // At 10 bits v - 4 would be 1022, bin 30, and read the 35 codes of 30.
    const CodeCounts bottom = {{0, 40}, {1, 50}, {2, 100}, {30, 35}};
    const Neighbours low = neighbour_counts(2, bins_of(bottom), 0, 30);
    const std::array<unsigned, 4> low_minus = {50, 40, 0, 0};
    CHECK(low.minus == low_minus);
    CHECK(low.plus == (std::array<unsigned, 4>{}));
    CHECK_EQ(unsigned(bins_of(bottom)[1022 & 31]), 35u);

    // max(50 * 2303, 40 * 4606) = 184240 gives 45, where 35 * C[4][2] = 35 * 9212 would give 79
    const StepWeights low_weights = step_weights(default_contrast_tables(), 2);
    CHECK(low_weights == (StepWeights{2303, 4606, 6909, 9212}));
    CHECK_EQ(visibility(false, low, low_weights), 45u);
    CHECK_EQ(score_window(bottom, 2), 45u);

    // Codes 993 and 1021 to 1023, centre 1021: v + 3 and v + 4 are 1024 and 1025, above every mx.
    // At 10 bits v + 4 would be 1, bin 1, and read the 35 codes of 993.
    const CodeCounts top = {{993, 35}, {1021, 100}, {1022, 50}, {1023, 40}};
    const Neighbours high = neighbour_counts(1021, bins_of(top), 993, 1023);
    const std::array<unsigned, 4> high_plus = {50, 40, 0, 0};
    CHECK(high.plus == high_plus);
    CHECK(high.minus == (std::array<unsigned, 4>{}));
    CHECK_EQ(unsigned(bins_of(top)[1025 & 31]), 35u);

    // max(50 * 465, 40 * 930) = 37200 gives 9, where 35 * C[4][1021] = 35 * 1861 would give 16
    const StepWeights high_weights = step_weights(default_contrast_tables(), 1021);
    CHECK(high_weights == (StepWeights{465, 930, 1395, 1861}));
    CHECK_EQ(visibility(false, high, high_weights), 9u);
    CHECK_EQ(score_window(top, 1021), 9u);
}

TEST(maximum_over_steps)
{
    // Weighted counts 10 * 1000, 20 * 2000, 30 * 1000 and 5 * 4000: the largest is 40000, giving 10.
    // Their sum, 100000, would give 24.
    Neighbours n;
    n.minus = {4, 20, 0, 5};
    n.plus = {6, 0, 30, 0};
    CHECK_EQ(visibility(false, n, StepWeights{1000, 2000, 1000, 4000}), 10u);

    // The largest wins even where a smaller step has more codes
    n.minus = {200, 0, 0, 0};
    n.plus = {0, 0, 0, 1};
    CHECK_EQ(visibility(false, n, StepWeights{100, 100, 100, 30000}), 7u);
    CHECK_EQ(visibility(false, n, StepWeights{300, 100, 100, 30000}), 15u);
}

TEST(visibility_rounds_and_saturates)
{
    auto one_step = [](unsigned k, unsigned minus, unsigned plus) {
        Neighbours n;
        n.minus[k - 1] = minus;
        n.plus[k - 1] = plus;
        return n;
    };
    const StepWeights flat = {2048, 2048, 2048, 2048};
    CHECK_EQ(visibility(false, one_step(1, 1, 0), flat), 1u);
    CHECK_EQ(visibility(false, one_step(4, 0, 1), StepWeights{0, 0, 0, 2047}), 0u);
    CHECK_EQ(visibility(false, one_step(4, 112, 113), StepWeights{0, 0, 0, 4642}), 255u);
    CHECK_EQ(visibility(false, one_step(4, 100, 100), StepWeights{0, 0, 0, 4642}), 227u);
    CHECK_EQ(visibility(false, one_step(2, 225, 0), StepWeights{0, 65535, 0, 0}), 255u);
    CHECK_EQ(visibility(true, one_step(2, 225, 0), StepWeights{0, 65535, 0, 0}), 0u);
}

TEST(folded_count_check_catches_missing_rule)
{
    ExactCounts exact;
    exact.centre = 125;
    exact.min = 100;
    exact.max = 131;
    Bins window{};
    window[100 & 31] = 100;
    window[131 & 31] = 125;
    const Location where{0, 7, 7};

    check_folded_counts(131, window, 100, 131, Neighbours{}, exact, where);

    // A count read past mx for any step is caught
    for (int k = 0; k < kSteps; ++k) {
        Neighbours wrong;
        wrong.plus[k] = 100;
        bool caught = false;
        try {
            check_folded_counts(131 - k, window, 100, 131, wrong, exact, where);
        } catch (const CountMismatch& error) {
            caught = true;
            if (k == 0)
                std::cout << "    expected: " << error.what() << "\n";
        }
        CHECK(caught);
    }

    bool caught = false;
    try {
        check_window_range(100, 130, exact, where);
    } catch (const CountMismatch&) {
        caught = true;
    }
    CHECK(caught);
}

TEST(end_of_range_frame)
{
    CaseSpec spec = make_case("end_of_range", 1, 240, 240);
    const Image image = generate_frame(spec, 0);
    unsigned low = 0, high = 0;
    for (unsigned y = 0; y < 15; ++y)
        for (unsigned x = 0; x < 15; ++x)
            (image.at(x, y) == 100 ? low : high) += 1;
    CHECK_EQ(low, 100u);
    CHECK_EQ(high, 125u);
    CHECK_EQ(sobel_magnitude(image, 7, 7), 0u);

    FrameScorer scorer;
    const ScaleResult result = scorer.score_scale(image, 0, spec.params);
    CHECK(result.checked_windows > 0);
    ScalePipeline pipeline(240);
    pipeline.start_frame(240, 240);
    Window window;
    for (unsigned y = 0; y < 15; ++y)
        for (unsigned x = 0; x < 240; ++x)
            if (pipeline.push(image.at(x, y), &window) && window.cx == 7 && window.cy == 7) {
                CHECK_EQ(window.min, 100u);
                CHECK_EQ(window.max, 131u);
                CHECK_EQ(unsigned(window.bins[132 & 31]), 100u);
                const Neighbours n = neighbour_counts(131, window.bins, window.min, window.max);
                for (int k = 0; k < kSteps; ++k)
                    CHECK_EQ(n.minus[k] + n.plus[k], 0u);
            }
}

TEST(sobel_hand_values)
{
    const Image image = image_from(3, 3, {1, 2, 3, 4, 5, 6, 7, 8, 10});
    CHECK_EQ(sobel_magnitude(image, 1, 1), 34u);
    const Image corner = image_from(3, 3, {0, 0, 0, 0, 1023, 1023, 0, 1023, 1023});
    CHECK_EQ(sobel_magnitude(corner, 1, 1), 6138u);
    CHECK_EQ(sobel_magnitude(Image(3, 3, 777), 1, 1), 0u);
}

// Contrast tables

TEST(default_contrast_tables)
{
    const ContrastSteps tables = default_contrast_tables();
    CHECK_EQ(tables[3][0], 9284);
    CHECK_EQ(tables[3][256], 4642);
    CHECK_EQ(tables[3][1023], 1858);
    CHECK_EQ(tables[0][0], 2321);
    CHECK_EQ(tables[0][1023], 464);
    for (unsigned k = 1; k <= 4; ++k)
        CHECK_EQ(tables[k - 1][0], 2321 * k);
    CHECK(Params().contrast[4] == tables);
    CHECK_EQ(Params().grad_threshold[2], 48);

    // Check the rule that a larger step never weighs less
    CHECK(contrast_steps_ordered(tables));
    ContrastSteps broken = tables;
    broken[1][700] = uint16_t(broken[0][700] - 1);
    CHECK(!contrast_steps_ordered(broken));
    broken = tables;
    broken[3][0] = uint16_t(broken[2][0]);
    CHECK(contrast_steps_ordered(broken));
}

TEST(contrast_script_matches)
{
    int status = 0;
    const std::string text = run_command("python3 " + options.contrast_script + " 2>/dev/null", &status);
    CHECK_EQ(status, 0);
    const std::string path = options.build + "/default_tables.txt";
    {
        std::ofstream out(path);
        out << text;
    }
    const ContrastSteps tables = read_contrast_file(path);
    const ContrastSteps stepped = stepped_contrast_tables(nullptr);
    CHECK(tables == default_contrast_tables());
    CHECK(tables == stepped);
}

TEST(stepped_contrast_tables_and_fill_length)
{
    const ContrastSteps tables = default_contrast_tables();
    const uint32_t hand[kSteps] = {2881, 4737, 6594, 8450};
    for (unsigned k = 1; k <= 4; ++k) {
        uint32_t cycles = 0;
        CHECK(stepped_contrast_table(k, &cycles) == tables[k - 1]);
        CHECK_EQ(cycles, uint32_t(kContrastEntries) + tables[k - 1][0] - tables[k - 1][kContrastEntries - 1]);
        CHECK_EQ(cycles, hand[k - 1]);
    }
    uint32_t fill = 0;
    CHECK(stepped_contrast_tables(&fill) == tables);
    CHECK_EQ(fill, kTableFillCycles);
    CHECK_EQ(kTableFillCycles, 8450u);
}

TEST(table_files_and_keys)
{
    const std::string folder = options.build + "/table_keys";
    int status = 0;
    run_command("mkdir -p " + folder, &status);
    CHECK_EQ(status, 0);

    // Write a four-step file with comments and a one-step file
    {
        std::ofstream four(folder + "/four.txt");
        four << "# four steps\n";
        for (int k = 0; k < kSteps; ++k)
            for (int v = 0; v < kContrastEntries; ++v)
                four << 1000 * (k + 1) + v % 10 << (v % 8 == 7 ? "  # row\n" : " ");
        std::ofstream one(folder + "/one.txt");
        for (int v = 0; v < kContrastEntries; ++v)
            one << "0" << 20 + v << "\n";
        std::ofstream bad(folder + "/short.txt");
        for (int v = 0; v < 1023; ++v)
            bad << v << "\n";
    }
    std::ofstream(folder + "/keys.params") << "width = 240\nheight = 240\n"
                                              "contrast2_step3 = constant:8\n"
                                              "contrast_step3 = constant:7\n"
                                              "contrast2 = constant:6\n"
                                              "contrast = constant:5\n"
                                              "contrast1 = four.txt\n"
                                              "contrast_step4 = default\n"
                                              "contrast0_step2 = one.txt\n";
    const Params params = read_params(folder + "/keys.params");
    CHECK_EQ(params.contrast[0][0][9], 5);
    CHECK_EQ(params.contrast[0][1][9], 29);
    CHECK_EQ(params.contrast[0][2][9], 7);
    CHECK_EQ(params.contrast[0][3][9], default_contrast_table(4)[9]);
    CHECK_EQ(params.contrast[1][0][9], 1009);
    CHECK_EQ(params.contrast[1][1][1023], 2003);
    CHECK_EQ(params.contrast[1][2][9], 7);
    CHECK_EQ(params.contrast[2][0][9], 6);
    CHECK_EQ(params.contrast[2][2][9], 8);
    CHECK_EQ(params.contrast[3][2][9], 7);
    CHECK_EQ(params.contrast[4][1][9], 5);

    // Refuse a file of the wrong length
    bool caught = false;
    try {
        read_contrast_step_file(folder + "/short.txt");
    } catch (const FormatError& error) {
        caught = true;
        std::cout << "    expected: " << error.what() << "\n";
    }
    CHECK(caught);
    caught = false;
    try {
        read_contrast_file(folder + "/one.txt");
    } catch (const FormatError&) {
        caught = true;
    }
    CHECK(caught);
}

// Pooling

TEST(percentile_rank_and_level)
{
    CHECK_EQ(percentile_rank(1000, 655), 9u);
    CHECK_EQ(percentile_rank(1, 655), 1u);
    CHECK_EQ(percentile_rank(1000, 0), 1u);
    std::array<uint32_t, kVisLevels> histogram{};
    histogram[255] = 2;
    histogram[200] = 5;
    histogram[100] = 3;
    histogram[0] = 990;
    CHECK_EQ(percentile_level(histogram, 9), 100u);
    CHECK_EQ(percentile_level(histogram, 10), 100u);
    CHECK_EQ(percentile_level(histogram, 7), 200u);
    CHECK_EQ(percentile_level(histogram, 1), 255u);
    CHECK_EQ(percentile_level(histogram, 11), 0u);
}

TEST(block_map_partial_last_block)
{
    // One code 304 in a field of 300: 224 * C[4][304] = 224 * 4244 at the centre gives 232,
    // and 1 * 4244 gives 1 in the 99 other windows that hold it
    Image image(100, 80, 300);
    image.at(90, 70) = 304;
    FrameScorer scorer;
    const ScaleResult result = scorer.score_scale(image, 0, small_params());
    CHECK_EQ(result.nbx, 2u);
    CHECK_EQ(result.nby, 2u);
    CHECK_EQ(result.scored, 86u * 66u);
    CHECK_EQ(result.masked, 0u);
    CHECK_EQ(unsigned(result.map[0]), 0u);
    CHECK_EQ(unsigned(result.map[1]), 1u);
    CHECK_EQ(unsigned(result.map[2]), 0u);
    CHECK_EQ(unsigned(result.map[3]), 232u);
    CHECK_EQ(result.histogram[232], 1u);
    CHECK_EQ(result.histogram[1], 99u);
    CHECK_EQ(blocks_down(1080, 0), 17u);
    CHECK_EQ(blocks_across(1920, 4), 30u);
    CHECK_EQ(blocks_down(1080, 4), 17u);
    CHECK_EQ(blocks_across(240, 0), 4u);
}

TEST(review_case_flat_400_beside_433)
{
    CaseSpec spec = make_case("split", 1, 240, 240, {{"left", "400"}, {"right", "433"}, {"column", "120"}});
    FrameScorer scorer;
    const ScaleResult result = scorer.score_scale(generate_frame(spec, 0), 0, spec.params);
    CHECK_EQ(result.scored, 226u * 226u);
    CHECK_EQ(result.masked, 14u * 226u);
    CHECK_EQ(result.percentile, 0u);
}

// Records

TEST(frame_record_bits)
{
    FrameScore score;
    score.enabled = 0x01;
    score.scales[0].percentile = 100;
    score.scales[0].scored = 51076;
    score.scales[0].masked = 452;
    score.scales[0].percentile2 = 150;
    score.scales[1].percentile = 9;
    score.scales[1].percentile2 = 7;
    score.scales[1].scored = 777;
    score.score = 100;
    score.score2 = 150;
    const FrameIdentity id{5, 2, 3, 4};
    const Record record = frame_record(id, 0x02, 240, 240, score);
    std::vector<uint32_t> expected = {0xB521F010, 5, 0x02030402, 0x00F000F0, 0x6400C784, 0x960001C4,
                                      0, 0, 0, 0, 0, 0, 0, 0, 100, 150};
    CHECK(record.words == expected);
    CHECK_EQ(record.header().length, 16u);
    CHECK(!record.header().restarted());

    // Set the restart flag from the identity or from the flags, and never bits 7:6
    FrameIdentity restarted = id;
    restarted.restart = true;
    expected[2] = 0x02030422;
    CHECK(frame_record(restarted, 0x02, 240, 240, score).words == expected);
    CHECK(frame_record(id, 0x22, 240, 240, score).words == expected);
    CHECK(frame_record(restarted, 0xE2, 240, 240, score).words == expected);
    CHECK(frame_record(id, 0x22, 240, 240, score).header().restarted());

    // Give S2 the full 32 bits
    score.enabled = 0x1F;
    score.score2 = 0xFEDCBA98;
    CHECK_EQ(frame_record(id, 0, 240, 240, score).words[15], 0xFEDCBA98u);
    CHECK_EQ(frame_record(id, 0, 240, 240, score).words[7], 0x07000000u);
}

TEST(map_record_bits)
{
    ScaleResult result;
    result.nbx = 2;
    result.nby = 2;
    result.map = {0, 1, 0, 233};
    const Record record = map_record(FrameIdentity{7, 1, 0xAB, 0xCD}, 3, result);
    const std::vector<uint32_t> expected = {0xB5223008, 7, 0x01ABCD00, 0x00020002, 0, 1, 0, 233};
    CHECK(record.words == expected);

    // Put the count in bits 15:8 and the restart in flag bit 5
    result.count = {0, 3, 255, 1};
    const Record counted = map_record(FrameIdentity{7, 1, 0xAB, 0xCD, true}, 3, result);
    const std::vector<uint32_t> with_counts = {0xB5223008, 7, 0x01ABCD20, 0x00020002, 0x000, 0x301, 0xFF00, 0x1E9};
    CHECK(counted.words == with_counts);
    CHECK(counted.header().restarted());

    const std::vector<Record> split = split_records({0xB5223008, 7, 0x01ABCD00, 0x00020002, 0, 1, 0, 233});
    CHECK_EQ(split.size(), size_t(1));
    CHECK_EQ(split_records(with_counts).size(), size_t(1));

    // Refuse a cut record, version 1, a length that the fields deny, and reserved flags
    std::vector<uint32_t> frame(16, 0);
    frame[0] = 0xB521F010;
    CHECK_EQ(split_records(frame).size(), size_t(1));
    std::vector<uint32_t> short_frame(15, 0);
    short_frame[0] = 0xB521F00F;
    const std::vector<std::vector<uint32_t>> bad = {
        {0xB5223009, 7, 0x01ABCD00, 0x00020002, 0, 1, 0, 233},
        {0xB5123008, 7, 0x01ABCD00, 0x00020002, 0, 1, 0, 233},
        {0xB5223008, 7, 0x01ABCD00, 0x00030002, 0, 1, 0, 233},
        {0xB5223008, 7, 0x01ABCD40, 0x00020002, 0, 1, 0, 233},
        {0xB5223008, 7, 0x01ABCD01, 0x00020002, 0, 1, 0, 233},
        short_frame,
    };
    for (const std::vector<uint32_t>& words : bad) {
        bool caught = false;
        try {
            split_records(words);
        } catch (const RecordError& error) {
            caught = true;
            std::cout << "    expected: " << error.what() << "\n";
        }
        CHECK(caught);
    }
}

// Frame-level behaviour

TEST(block_registers_reset_and_errors)
{
    Block block(0x01);
    CHECK_EQ(block.reg_read(reg::kBlockId).data, 0x42564D01u);
    CHECK_EQ(block.reg_read(reg::kRecordVersion).data, 2u);
    CHECK_EQ(block.reg_read(reg::kControl).data, 1u);
    CHECK_EQ(block.reg_read(reg::kFormat).data, (1080u << 16) | 1920u);
    CHECK_EQ(block.reg_read(reg::kScaleEnable).data, 0x01u);
    CHECK_EQ(block.reg_read(reg::kPercentile).data, 655u);
    CHECK_EQ(block.reg_read(reg::decim_h(2)).data, 0x01030301u);
    CHECK_EQ(block.reg_read(reg::kDecimShift).data, 0x4444u);
    CHECK_EQ(block.reg_read(reg::grad_threshold(4)).data, 48u);
    CHECK_EQ(block.reg_read(reg::kPercentile2).data, 6554u);
    CHECK_EQ(block.reg_read(reg::kPersistThreshold).data, 32u);
    CHECK(block.reg_read(0x054).error);
    CHECK(block.reg_read(0x0A4).error);
    CHECK(!block.reg_write(reg::kFrameCount, 1));
    CHECK(!block.reg_write(0x200, 1));
    CHECK(!block.reg_write(reg::kFormat, (240u << 16) | 250u));
    CHECK(!block.reg_write(reg::kFormat, (239u << 16) | 240u));
    CHECK(!block.reg_write(reg::kFormat, (1080u << 16) | 1968u));
    CHECK(block.reg_write(reg::kFormat, (1080u << 16) | 1872u));
    CHECK(block.reg_write(reg::kScaleEnable, 0x1F));
    CHECK_EQ(block.reg_read(reg::kScaleEnable).data, 0x01u);
    CHECK_EQ(Block(0x1F).reg_read(reg::kScaleEnable).data, 0x1Fu);
}

TEST(contrast_port_auto_increments)
{
    Block block(0x1F);
    const ContrastSteps tables = default_contrast_tables();

    // Run from step 1 into step 2
    CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(2, 1, 1022)));
    CHECK(block.reg_write(reg::kContrastData, 11));
    CHECK(block.reg_write(reg::kContrastData, 22));
    CHECK(block.reg_write(reg::kContrastData, 33));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, (2u << 12) | (1u << 10) | 1u);
    CHECK_EQ(block.shadow().contrast[2][0][1022], 11);
    CHECK_EQ(block.shadow().contrast[2][0][1023], 22);
    CHECK_EQ(block.shadow().contrast[2][1][0], 33);
    CHECK_EQ(block.shadow().contrast[1][1][0], tables[1][0]);
    CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(2, 1, 1023)));
    CHECK_EQ(block.reg_read(reg::kContrastData).data, 22u);
    CHECK_EQ(block.reg_read(reg::kContrastData).data, 33u);
    CHECK_EQ(block.reg_read(reg::kContrastData).data, uint32_t(tables[1][1]));

    // Wrap from the last entry of step 4 to the first of step 1, keeping the scale
    CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(3, 4, 1023)));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, 0x3FFFu);
    CHECK(block.reg_write(reg::kContrastData, 44));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, 3u << 12);
    CHECK(block.reg_write(reg::kContrastData, 55));
    CHECK_EQ(block.shadow().contrast[3][3][1023], 44);
    CHECK_EQ(block.shadow().contrast[3][0][0], 55);

    // Count 4,096 accesses back to the start
    CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(1, 3, 5)));
    for (int i = 0; i < 4096; ++i)
        block.reg_read(reg::kContrastData);
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, uint32_t(reg::contrast_addr(1, 3, 5)));

    // Write every scale with scale 7, and drop bit 15
    CHECK(block.reg_write(reg::kContrastAddr, 0x8000u | reg::contrast_addr(7, 3, 5)));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, uint32_t(reg::contrast_addr(7, 3, 5)));
    CHECK(block.reg_write(reg::kContrastData, 66));
    for (int s = 0; s < kScales; ++s)
        CHECK_EQ(block.shadow().contrast[s][2][5], 66);
    CHECK_EQ(block.active().contrast[0][2][5], tables[2][5]);

    // Refuse a write while the commit is pending and leave the address
    CHECK(block.reg_write(reg::kCommit, 1));
    CHECK(!block.reg_write(reg::kContrastData, 77));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, uint32_t(reg::contrast_addr(7, 3, 6)));
    CHECK_EQ(block.shadow().contrast[0][2][6], tables[2][6]);
}

TEST(parameter_writes_load_four_steps)
{
    // Equal scales load once through scale 7
    Params params = small_params();
    params.contrast.fill(default_contrast_tables());
    params.contrast[0][2][17] = 3;
    for (int s = 1; s < kScales; ++s)
        params.contrast[s] = params.contrast[0];
    std::vector<RegWrite> writes = param_writes(params, true);
    auto data_writes = [&] {
        return size_t(std::count_if(writes.begin(), writes.end(),
                                    [](const RegWrite& w) { return w.addr == reg::kContrastData; }));
    };
    auto address_writes = [&] {
        std::vector<uint32_t> found;
        for (const RegWrite& w : writes)
            if (w.addr == reg::kContrastAddr)
                found.push_back(w.data);
        return found;
    };
    CHECK_EQ(data_writes(), size_t(4096));
    CHECK(address_writes() == std::vector<uint32_t>{7u << 12});

    // Different scales load one by one
    params.contrast[3][3][1023] = 5;
    writes = param_writes(params, true);
    CHECK_EQ(data_writes(), size_t(5 * 4096));
    CHECK(address_writes() == (std::vector<uint32_t>{0u, 1u << 12, 2u << 12, 3u << 12, 4u << 12}));

    Block block(0x1F);
    for (const RegWrite& w : writes)
        CHECK(block.reg_write(w.addr, w.data));
    CHECK(block.shadow().contrast == params.contrast);
    CHECK(block.reg_write(reg::kCommit, 1));
    send_frame(block, Image(240, 240, 500), 0);
    CHECK(block.active().contrast == params.contrast);
    CHECK_EQ(block.copy_cycles_left(), kCopyPendingCycles);

    // Retune one step of one scale after two commits, the rest stays as loaded
    block.clock(kCopyPendingCycles);
    CHECK(block.reg_write(reg::kCommit, 1));
    send_frame(block, Image(240, 240, 500), 0);
    block.clock(kCopyPendingCycles);
    CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(1, 2, 40)));
    CHECK(block.reg_write(reg::kContrastData, 9));
    CHECK(block.reg_write(reg::kCommit, 1));
    send_frame(block, Image(240, 240, 500), 0);
    Params expected = params;
    expected.contrast[1][1][40] = 9;
    CHECK(block.active().contrast == expected.contrast);
    CHECK_EQ(unsigned(block.generation()), 3u);
}

TEST(table_fill_after_reset)
{
    Block block(0x01);
    CHECK_EQ(block.fill_cycles_left(), 8450u);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 0x400u);
    block.clock(kTableFillCycles - 1);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 0x400u);
    block.clock(1);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 0u);

    // Read all four filled steps back
    CHECK(block.reg_write(reg::kContrastAddr, 0));
    const ContrastSteps tables = default_contrast_tables();
    for (int k = 0; k < kSteps; ++k)
        for (int v = 0; v < kContrastEntries; ++v)
            CHECK_EQ(block.reg_read(reg::kContrastData).data, uint32_t(tables[k][v]));

    // End the fill early with a transfer or an accepted table access, not with a refused one
    block.reset();
    CHECK(block.reg_write(reg::kCommit, 1));
    CHECK(!block.reg_write(reg::kContrastData, 5));
    CHECK(block.table_fill_running());
    block.pixel(0, false, false, true, 0);
    CHECK(!block.table_fill_running());
    block.reset();
    CHECK_EQ(block.reg_read(reg::kContrastData).data, 2321u);
    CHECK(!block.table_fill_running());
    CHECK(block.active() == Params());
    CHECK(block.shadow() == Params());
}

TEST(unbuilt_scale_table_reads_zero)
{
    Block block(0x01);
    for (unsigned scale = 0; scale < 8; ++scale) {
        CHECK(block.reg_write(reg::kContrastAddr, reg::contrast_addr(scale, 4, 256)));
        const uint32_t want = (scale == 0 || scale > 4) ? 4642u : 0u;
        CHECK_EQ(block.reg_read(reg::kContrastData).data, want);
    }
    Block two(0x03);
    CHECK(two.reg_write(reg::kContrastAddr, reg::contrast_addr(1, 2, 256)));
    CHECK_EQ(two.reg_read(reg::kContrastData).data, 2321u);
}

TEST(disable_drops_pixels_and_frame)
{
    Block block(0x01);
    configure(block, small_params());
    const Image frame = generate_frame(make_case("ramp", 2, 240, 240), 0);

    // Clear enable inside a frame
    for (unsigned i = 0; i < 1000; ++i)
        block.pixel(frame.pixels[i], i == 0, i % 240 == 239, false, 0);
    CHECK(block.in_frame());
    CHECK(block.reg_write(reg::kControl, 0));
    CHECK(!block.in_frame());
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 1u);
    CHECK_EQ(block.reg_read(reg::kFrameCount).data, 1u);

    // Drop every pixel while disabled, starts of frame too
    send_frame(block, frame, 0);
    CHECK(block.take_records().empty());
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 240u * 240u);
    CHECK_EQ(block.reg_read(reg::kFrameCount).data, 1u);
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 1u);
    CHECK_EQ(unsigned(block.generation()), 1u);

    // Score the next whole frame once enabled
    CHECK(block.reg_write(reg::kControl, 1));
    send_frame(block, frame, 0);
    const std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK_EQ(records[1].header().frame_number, 1u);
    CHECK_EQ(unsigned(records[1].header().generation), 1u);
}

TEST(commit_at_barrier_and_generation)
{
    Block block(0x01);
    Params params = small_params();
    configure(block, params);
    CHECK_EQ(block.reg_read(reg::kCommit).data, 1u);
    CHECK(!block.reg_write(reg::kPercentile, 100));
    CHECK(!block.reg_write(reg::kContrastData, 100));
    CHECK_EQ(block.reg_read(reg::kStatus).data & 0xFF, 0u);

    const Image frame = generate_frame(make_case("mixed", 3, 240, 240), 0);
    send_frame(block, frame, 0x0102);
    std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK_EQ(unsigned(records[0].header().generation), 1u);
    CHECK_EQ(unsigned(records[1].header().attempt), 1u);
    CHECK_EQ(unsigned(records[1].header().slot), 2u);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 1u);

    // Hold COMMIT and refuse table writes as the block does for accesses set up through swap + 1025
    block.clock(kTableCopyCycles + 1);
    CHECK_EQ(block.reg_read(reg::kCommit).data, 1u);
    CHECK(!block.reg_write(reg::kContrastData, 100));
    block.clock(1);
    CHECK_EQ(block.reg_read(reg::kCommit).data, 0u);
    CHECK(block.reg_write(reg::kContrastAddr, 0));
    CHECK(block.reg_write(reg::kContrastData, block.shadow().contrast[0][0][0]));
    CHECK_EQ(block.reg_read(reg::kContrastAddr).data, 1u);

    // Arm mid-frame so that only the next frame changes
    CHECK(block.reg_write(reg::kPercentile, 30000));
    CHECK(block.reg_write(reg::grad_threshold(0), 0));
    for (unsigned y = 0; y < 240; ++y) {
        for (unsigned x = 0; x < 240; ++x) {
            if (y == 239 && x == 200)
                CHECK(block.reg_write(reg::kCommit, 1));
            block.pixel(frame.at(x, y), x == 0 && y == 0, x == 239, false, 0);
        }
    }
    records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK_EQ(unsigned(records[1].header().generation), 1u);
    FrameScorer reference;
    const FrameScore old_score = reference.score(frame, params, 0x01, 0x01);
    CHECK_EQ(records[1].words[4] >> 24, old_score.scales[0].percentile);
    CHECK_EQ(records[1].words[5] & 0xFFFFFF, old_score.scales[0].masked);
    CHECK_EQ(records[1].words[5] >> 24, old_score.scales[0].percentile2);

    send_frame(block, frame, 0);
    records = block.take_records();
    CHECK_EQ(unsigned(records[1].header().generation), 2u);
    CHECK_EQ(records[1].header().frame_number, 2u);
    params.percentile = 30000;
    params.grad_threshold[0] = 0;
    const FrameScore new_score = reference.score(frame, params, 0x01, 0x01);
    CHECK_EQ(records[1].words[4] >> 24, new_score.scales[0].percentile);
    CHECK_EQ(records[1].words[5] & 0xFFFFFF, new_score.scales[0].masked);
    CHECK_EQ(records[1].words[5] >> 24, new_score.scales[0].percentile2);
    CHECK(old_score.scales[0].masked != new_score.scales[0].masked);
}

TEST(disable_in_swap_cycle)
{
    const Image frame = generate_frame(make_case("mixed", 3, 240, 240), 0);
    Params params = small_params();
    FrameScorer reference;

    // Complete the CONTROL write from two cycles before to two cycles after the swap cycle S
    for (int offset = -2; offset <= 2; ++offset) {
        Block block(0x01);
        block.clock(kTableFillCycles);
        configure(block, params);
        send_frame(block, frame, 0);
        block.take_records();
        block.clock(kCopyPendingCycles);
        CHECK(block.reg_write(reg::kPercentile, 20000));
        CHECK(block.reg_write(reg::kCommit, 1));

        // Offer the start of frame from S, refused once while enable is set
        bool taken = false;
        unsigned next = 0;
        for (int cycle = -3; cycle <= 2; ++cycle) {
            if (cycle == 0 && block.enabled()) {
                block.start_refused();
            } else if (cycle >= 0) {
                block.pixel(frame.pixels[next], next == 0, false, false, 0);
                ++next;
                taken = true;
            }
            if (cycle == offset)
                CHECK(block.reg_write(reg::kControl, 0));
            block.clock(1);
        }
        CHECK(taken);

        const bool swapped = offset >= 0;
        CHECK_EQ(unsigned(block.generation()), swapped ? 2u : 1u);
        CHECK_EQ(block.reg_read(reg::kFrameCount).data, offset >= 1 ? 2u : 1u);
        CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, offset >= 1 ? 1u : 0u);
        CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, offset >= 1 ? 2u - unsigned(offset) : 3u - unsigned(swapped));

        // Hold COMMIT through an access completing in S + 1026 and release it in S + 1027
        block.clock(kTableCopyCycles - 1);
        CHECK_EQ(block.reg_read(reg::kCommit).data, 1u);
        CHECK(!block.reg_write(reg::kPercentile, 40000));
        block.clock(1);
        CHECK_EQ(block.reg_read(reg::kCommit).data, swapped ? 0u : 1u);
        CHECK_EQ(block.reg_write(reg::kPercentile, 40000), swapped);

        // Enable, commit again and score a whole frame
        CHECK(block.reg_write(reg::kControl, 1));
        CHECK(block.reg_write(reg::kCommit, 1));
        send_frame(block, frame, 0);
        const std::vector<Record> records = block.take_records();
        CHECK_EQ(records.size(), size_t(2));
        CHECK_EQ(unsigned(records[1].header().generation), swapped ? 3u : 2u);
        Params used = params;
        used.percentile = swapped ? 40000 : 20000;
        const FrameScore score = reference.score(frame, used, 0x01, 0x01);
        CHECK_EQ(records[1].words[4] >> 24, score.scales[0].percentile);
    }
}

TEST(disable_at_end_of_copy)
{
    const Image frame = generate_frame(make_case("mixed", 3, 240, 240), 0);

    // Refuse the start of frame while the copy of the last swap runs, and in the first cycle after it
    for (uint32_t left = 2; left >= 1; --left) {
        Block block(0x01);
        block.clock(kTableFillCycles);
        configure(block, small_params());
        send_frame(block, frame, 0);
        CHECK(block.reg_write(reg::kCommit, 1));
        block.clock(kCopyPendingCycles - left);
        CHECK_EQ(block.copy_cycles_left(), left);
        block.start_refused();
        CHECK(block.reg_write(reg::kControl, 0));
        CHECK_EQ(unsigned(block.generation()), left == 1 ? 2u : 1u);
        CHECK_EQ(block.commit_armed(), left != 1);
    }
}

TEST(frame_errors_and_drops)
{
    Block block(0x01);
    configure(block, small_params());
    const Image frame = generate_frame(make_case("ramp", 1, 240, 240), 0);

    // Drop pixels ahead of the first start of frame
    for (int i = 0; i < 5; ++i)
        block.pixel(10, false, false, false, 0);
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 5u);

    // Abort mid-frame
    for (unsigned i = 0; i < 1000; ++i)
        block.pixel(frame.pixels[i], i == 0, i % 240 == 239, false, 0);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 0x101u);
    block.pixel(0, false, false, true, 0);
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 1u);
    CHECK_EQ(block.reg_read(reg::kStatus).data, 0x001u);

    // Restart early with a second start of frame
    for (unsigned i = 0; i < 500; ++i)
        block.pixel(frame.pixels[i], i == 0, i % 240 == 239, false, 0);
    send_frame(block, frame, 0x0300);
    std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK_EQ(records[1].header().frame_number, 2u);
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 2u);
    CHECK_EQ(block.reg_read(reg::kFrameCount).data, 3u);

    // End a line at the wrong column
    for (unsigned i = 0; i < 300; ++i)
        block.pixel(frame.pixels[i], i == 0, i == 100, false, 0);
    CHECK_EQ(block.reg_read(reg::kFormatErrors).data, 1u);
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 3u);
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 5u + 199u);

    // Miss a line end
    for (unsigned i = 0; i < 241; ++i)
        block.pixel(frame.pixels[i], i == 0, false, false, 0);
    CHECK_EQ(block.reg_read(reg::kFormatErrors).data, 2u);
    CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 4u);
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 5u + 199u + 1u);

    // Recover on the next whole frame
    send_frame(block, frame, 0);
    records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK_EQ(records[1].header().frame_number, 5u);
    FrameScorer reference;
    FrameScore expected = reference.score(frame, small_params(), 0x01, 0x01);

    // Expect a restarted chain after the discards, so a block counts 1 from T = 32 up
    for (uint8_t max_vis : expected.scales[0].map)
        expected.scales[0].count.push_back(max_vis >= 32 ? 1 : 0);
    const FrameIdentity id{5, 1, 0, 0, true};
    CHECK(records[0] == map_record(id, 0, expected.scales[0]));
    CHECK(records[1] == frame_record(id, 0, 240, 240, expected));
    CHECK_EQ(block.reg_read(reg::kDroppedRecords).data, 0u);
}

TEST(records_dropped_on_short_space)
{
    Block block(0x1F);
    configure(block, small_params());
    const Image frame = generate_frame(make_case("dither", 5, 240, 240), 0);

    block.set_result_port(17, true);
    send_frame(block, frame, 0);
    std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(1));
    CHECK_EQ(records[0].header().type, kTypeFrame);
    CHECK_EQ(unsigned(records[0].header().flags), 0x3Fu);
    CHECK_EQ(block.reg_read(reg::kDroppedRecords).data, 5u);

    block.set_result_port(20, true);
    send_frame(block, frame, 0);
    // Drop records without restarting the chain
    records = block.take_records();
    CHECK_EQ(records.size(), size_t(6));
    CHECK_EQ(unsigned(records[5].header().flags), 0u);
    for (int s = 0; s < kScales; ++s)
        CHECK_EQ(records[s].header().scale, unsigned(s));

    block.set_result_port(14, true);
    send_frame(block, frame, 0);
    CHECK(block.take_records().empty());
    CHECK_EQ(block.reg_read(reg::kDroppedRecords).data, 11u);

    block.set_result_port(0x1FFF, false);
    send_frame(block, frame, 0);
    CHECK(block.take_records().empty());
    CHECK_EQ(block.reg_read(reg::kDroppedRecords).data, 17u);
}

TEST(window_recovers_after_flat_frame)
{
    const CaseSpec flat = make_case("flat", 1, 240, 240, {{"code", "4"}});
    const CaseSpec mixed = make_case("mixed", 9, 240, 240);
    FrameScorer used, fresh;
    used.score(generate_frame(flat, 0), flat.params, 0x1F, 0x1F);
    const FrameScore a = used.score(generate_frame(mixed, 0), mixed.params, 0x1F, 0x1F);
    const FrameScore b = fresh.score(generate_frame(mixed, 0), mixed.params, 0x1F, 0x1F);
    for (int s = 0; s < kScales; ++s) {
        CHECK(a.scales[s].map == b.scales[s].map);
        CHECK(a.scales[s].histogram == b.scales[s].histogram);
    }
}

TEST(all_scales_on_smallest_frame)
{
    const CaseSpec spec = make_case("mixed", 2, 240, 240);
    FrameScorer scorer;
    const FrameScore score = scorer.score(generate_frame(spec, 0), spec.params, 0x1F, 0x1F);
    const unsigned sizes[kScales] = {240, 120, 60, 30, 15};
    for (int s = 0; s < kScales; ++s) {
        CHECK_EQ(score.scales[s].width, sizes[s]);
        CHECK_EQ(score.scales[s].scored, (sizes[s] - 14) * (sizes[s] - 14));
        CHECK_EQ(score.scales[s].nbx, 4u);
    }
    CHECK_EQ(score.scales[4].rank, 1u);
}

// Persistence and the second percentile

// A field of 300 with one code of 304 at (100, 100). The 304 centre sees 224 codes of 300 at k = 4,
// 224 * C[4][304] = 224 * 4244 = 950656, which gives 232. The 224 other windows that hold the 304
// see it once at k = 4, 1 * C[4][300] = 4274, which gives 1. Every window lies in block (1, 1).
constexpr unsigned kSpikeVis = 232;
constexpr uint32_t kSpikeScored = 226 * 226;

Image spike_frame(unsigned width = 240, unsigned height = 240)
{
    Image image(width, height, 300);
    image.at(100, 100) = 304;
    return image;
}

// Check the scale-0 map and frame record of a spike frame
void check_spike(const std::vector<Record>& records, bool restart, unsigned count, unsigned nbx = 4,
                 unsigned max_vis = kSpikeVis)
{
    CHECK_EQ(records.size(), size_t(2));
    const Record& map = records[0];
    const Record& frame = records[1];
    CHECK_EQ(map.header().type, kTypeMap);
    CHECK_EQ(frame.header().type, kTypeFrame);
    CHECK_EQ(map.header().restarted(), restart);
    CHECK_EQ(frame.header().restarted(), restart);
    CHECK_EQ(unsigned(frame.header().flags), restart ? 0x20u : 0u);
    const size_t spike = kHeaderWords + nbx + 1;
    for (size_t w = kHeaderWords; w < map.words.size(); ++w)
        CHECK_EQ(map.words[w], w == spike ? (count << 8 | max_vis) : 0u);
}

void spike_step(Block& block, bool restart, unsigned count, bool restart_bit = false)
{
    send_frame(block, spike_frame(), 0, restart_bit);
    check_spike(block.take_records(), restart, count);
}

// Start a chain of two spike frames, so that the spike block counts 2
void start_chain(Block& block, Params params = small_params())
{
    configure(block, params);
    spike_step(block, true, 1);
    spike_step(block, false, 2);
}

void send_partial(Block& block, unsigned pixels, int eol_at = -1)
{
    const Image frame = spike_frame();
    for (unsigned i = 0; i < pixels; ++i) {
        const bool eol = eol_at >= 0 ? i == unsigned(eol_at) : i % 240 == 239;
        block.pixel(frame.pixels[i], i == 0, eol, false, 0);
    }
}

TEST(count_rule_by_hand)
{
    // Count up from the previous frame at and above T
    CHECK_EQ(unsigned(persistence_count(231, 0, 232)), 0u);
    CHECK_EQ(unsigned(persistence_count(232, 0, 232)), 1u);
    CHECK_EQ(unsigned(persistence_count(233, 6, 232)), 7u);
    CHECK_EQ(unsigned(persistence_count(231, 6, 232)), 0u);
    CHECK_EQ(unsigned(persistence_count(255, 0, 255)), 1u);
    CHECK_EQ(unsigned(persistence_count(254, 9, 255)), 0u);
    CHECK_EQ(unsigned(persistence_count(255, 40, 255)), 41u);

    // Saturate at 255 and hold
    CHECK_EQ(unsigned(persistence_count(100, 253, 32)), 254u);
    CHECK_EQ(unsigned(persistence_count(100, 254, 32)), 255u);
    CHECK_EQ(unsigned(persistence_count(100, 255, 32)), 255u);
    CHECK_EQ(unsigned(persistence_count(255, 255, 255)), 255u);

    // Count every block with T = 0, max_vis 0 included
    CHECK_EQ(unsigned(persistence_count(0, 0, 0)), 1u);
    CHECK_EQ(unsigned(persistence_count(0, 17, 0)), 18u);
    CHECK_EQ(unsigned(persistence_count(0, 255, 0)), 255u);
    CHECK_EQ(unsigned(persistence_count(0, 17, 1)), 0u);
}

TEST(restart_on_reset)
{
    // Run at the reset format, 1920 x 1080, so that no commit comes between the frames
    Block block(0x01);
    const Image frame = spike_frame(1920, 1080);
    auto step = [&](bool restart, unsigned count) {
        send_frame(block, frame, 0);
        const std::vector<Record> records = block.take_records();
        check_spike(records, restart, count, 30);
        CHECK_EQ(records[0].header().high, 17u);
        CHECK_EQ(unsigned(records[1].header().generation), 0u);
    };
    step(true, 1);
    step(false, 2);
    block.reset();
    CHECK(block.restart_pending());
    step(true, 1);
}

TEST(restart_on_discard)
{
    struct Cause {
        const char* name;
        std::function<void(Block&)> discard;
    };
    const std::vector<Cause> causes = {
        {"abort in a frame", [](Block& b) {
             send_partial(b, 1000);
             b.pixel(0, false, false, true, 0);
         }},
        {"start inside a frame", [](Block& b) { send_partial(b, 500); }},
        {"wrong line end", [](Block& b) { send_partial(b, 300, 100); }},
        {"enable cleared in a frame", [](Block& b) {
             send_partial(b, 1000);
             CHECK(b.reg_write(reg::kControl, 0));
             CHECK(b.reg_write(reg::kControl, 1));
         }},
    };
    for (const Cause& cause : causes) {
        std::cout << "    " << cause.name << "\n";
        Block block(0x01);
        start_chain(block);
        CHECK(!block.restart_pending());
        cause.discard(block);

        // An early start discards the frame and is itself restarted
        spike_step(block, true, 1);
        CHECK_EQ(block.reg_read(reg::kDroppedFrames).data, 1u);
        spike_step(block, false, 2);
        CHECK_EQ(block.reg_read(reg::kFrameCount).data, 5u);
    }
}

TEST(restart_on_commit)
{
    Block block(0x01);
    start_chain(block);

    // A COMMIT write of 0 arms nothing
    CHECK(block.reg_write(reg::kCommit, 0));
    spike_step(block, false, 3);
    CHECK_EQ(unsigned(block.generation()), 1u);

    // Restart on the frame that applies the commit, with the same parameters
    CHECK(block.reg_write(reg::kCommit, 1));
    spike_step(block, true, 1);
    CHECK_EQ(unsigned(block.generation()), 2u);
    spike_step(block, false, 2);

    // Restart after a commit applied by clearing enable in the swap cycle, with no start dropped
    block.clock(kCopyPendingCycles);
    CHECK(block.reg_write(reg::kCommit, 1));
    block.start_refused();
    CHECK(block.reg_write(reg::kControl, 0));
    CHECK_EQ(unsigned(block.generation()), 3u);
    CHECK(block.restart_pending());
    CHECK(block.reg_write(reg::kControl, 1));
    spike_step(block, true, 1);
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 0u);
    spike_step(block, false, 2);
}

TEST(restart_on_dropped_start)
{
    Block block(0x01);
    start_chain(block);

    // Drop a whole frame while disabled, then score the next one without the restart bit
    CHECK(block.reg_write(reg::kControl, 0));
    send_frame(block, spike_frame(), 0);
    CHECK(block.take_records().empty());
    CHECK_EQ(block.reg_read(reg::kDroppedPixels).data, 240u * 240u);
    CHECK(block.reg_write(reg::kControl, 1));
    spike_step(block, true, 1);
    spike_step(block, false, 2);

    // Dropped pixels without a start, and an abort with a start, do not restart
    CHECK(block.reg_write(reg::kControl, 0));
    for (unsigned i = 0; i < 100; ++i)
        block.pixel(300, false, i % 240 == 239, false, 0);
    block.pixel(300, true, false, true, 0, true);
    CHECK(block.reg_write(reg::kControl, 1));
    CHECK(!block.restart_pending());
    spike_step(block, false, 3);
}

TEST(restart_bit_on_taken_start)
{
    Block block(0x01);
    start_chain(block);
    spike_step(block, true, 1, true);
    spike_step(block, false, 2);

    // The bit counts only beside a start of frame
    const Image frame = spike_frame();
    for (unsigned i = 0; i < frame.pixels.size(); ++i)
        block.pixel(frame.pixels[i], i == 0, i % 240 == 239, false, 0, i != 0);
    check_spike(block.take_records(), false, 3);
}

TEST(restart_bit_on_dropped_start)
{
    // Follow the dropped start with a start that carries the bit and one that does not
    for (bool next_bit : {false, true}) {
        Block block(0x01);
        start_chain(block);
        CHECK(block.reg_write(reg::kControl, 0));
        send_frame(block, spike_frame(), 0, true);
        CHECK(block.reg_write(reg::kControl, 1));
        spike_step(block, true, 1, next_bit);
        spike_step(block, false, 2);
    }
}

TEST(record_drop_keeps_chain)
{
    Block block(0x01);
    start_chain(block);
    block.set_result_port(3, true);
    send_frame(block, spike_frame(), 0);
    CHECK(block.take_records().empty());
    CHECK_EQ(block.reg_read(reg::kDroppedRecords).data, 2u);
    block.set_result_port(0x1FFF, true);
    spike_step(block, false, 4);
}

TEST(count_falls_below_threshold)
{
    Block block(0x01);
    start_chain(block);

    // A frame without the spike has max_vis 0 everywhere, so every count falls to 0
    send_frame(block, Image(240, 240, 300), 0);
    std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(2));
    CHECK(!records[0].header().restarted());
    for (size_t w = kHeaderWords; w < records[0].words.size(); ++w)
        CHECK_EQ(records[0].words[w], 0u);
    spike_step(block, false, 1);
    spike_step(block, false, 2);
}

TEST(threshold_against_max_vis)
{
    // T one below, equal to and one above the spike's 232
    for (unsigned threshold : {231u, 232u, 233u}) {
        Block block(0x01);
        Params params = small_params();
        params.persist_threshold = uint8_t(threshold);
        configure(block, params);
        const bool counts = threshold <= kSpikeVis;
        spike_step(block, true, counts ? 1 : 0);
        spike_step(block, false, counts ? 2 : 0);
    }

    // Saturate the spike with a constant table: 224 * 65535 gives 255, and 1 * 65535 gives 16
    for (unsigned threshold : {254u, 255u}) {
        Block block(0x01);
        Params params = small_params();
        params.persist_threshold = uint8_t(threshold);
        for (ContrastSteps& steps : params.contrast)
            for (ContrastTable& table : steps)
                table.fill(65535);
        configure(block, params);
        for (unsigned frame = 1; frame <= 2; ++frame) {
            send_frame(block, spike_frame(), 0);
            const std::vector<Record> records = block.take_records();
            check_spike(records, frame == 1, frame, 4, 255);
            CHECK_EQ(block.last_score().scales[0].histogram[16], 224u);
        }
    }
}

TEST(count_saturates_and_holds)
{
    Block block(0x01);
    configure(block, small_params());
    for (unsigned frame = 1; frame <= 258; ++frame) {
        send_frame(block, spike_frame(), 0);
        check_spike(block.take_records(), frame == 1, std::min(frame, 255u));
        if (frame % 64 == 0 || frame >= 254)
            std::cout << "    frame " << frame << ": count " << (block.persistence(0)[5] + 0u) << "\n";
    }
}

TEST(threshold_zero_every_block_every_scale)
{
    // Scale 4 of 240 x 240 is 15 x 15 with its one centre in block (1, 1), so rows 0, 2 and 3 hold none
    Block block(0x1F);
    Params params = small_params();
    params.persist_threshold = 0;
    configure(block, params);
    const unsigned sides[kScales] = {4, 4, 4, 4, 4};
    for (unsigned frame = 1; frame <= 3; ++frame) {
        send_frame(block, Image(240, 240, 300), 0, frame == 3);
        const std::vector<Record> records = block.take_records();
        CHECK_EQ(records.size(), size_t(kScales + 1));
        const unsigned count = frame == 3 ? 1 : frame;
        for (int s = 0; s < kScales; ++s) {
            const Record& map = records[s];
            CHECK_EQ(map.header().scale, unsigned(s));
            CHECK_EQ(map.header().low, sides[s]);
            CHECK_EQ(map.header().high, sides[s]);
            CHECK_EQ(map.header().restarted(), frame != 2);
            for (size_t w = kHeaderWords; w < map.words.size(); ++w)
                CHECK_EQ(map.words[w], count << 8);
        }
    }
    CHECK_EQ(block.last_score().scales[4].scored, 1u);
}

TEST(counts_kept_for_disabled_scales)
{
    // Pool every built scale, although only scale 0 is reported
    Block block(0x1F);
    Params params = small_params();
    params.persist_threshold = 0;
    params.scale_enable = 0x01;
    configure(block, params);
    for (unsigned frame = 1; frame <= 2; ++frame) {
        send_frame(block, Image(240, 240, 300), 0);
        CHECK_EQ(block.take_records().size(), size_t(2));
        for (int s = 0; s < kScales; ++s)
            CHECK(block.persistence(s) == std::vector<uint8_t>(16, uint8_t(frame)));
    }
}

TEST(second_percentile_by_hand)
{
    // Take K2 = (N * q2) >> 16 at 40 bits, and at least 1
    CHECK_EQ(percentile_rank(0xFFFFFF, 65535), 16776959u);
    CHECK_EQ(percentile_rank(0xFFFFFF, 0), 1u);
    CHECK_EQ(percentile_rank(kSpikeScored, 65535), 51075u);
    CHECK_EQ(percentile_rank(kSpikeScored, 289), 225u);
    CHECK_EQ(percentile_rank(kSpikeScored, 290), 226u);

    // N = 1000 with one 0, 998 of 50 and one 200
    std::array<uint32_t, kVisLevels> histogram{};
    histogram[0] = 1;
    histogram[50] = 998;
    histogram[200] = 1;
    CHECK_EQ(percentile_level(histogram, percentile_rank(1000, 65535)), 50u);
    CHECK_EQ(percentile_level(histogram, percentile_rank(1000, 0)), 200u);
    CHECK_EQ(percentile_level(histogram, 1000), 0u);
}

// Columns of 300 and 304 in turn. A centre of 300 sees 120 codes of 304, 120 * C[4][300] = 120 * 4274
// gives 125, and a centre of 304 sees 120 of 300, 120 * 4244 gives 124. g is 0 everywhere, and the
// 51076 centres split 25538 and 25538.
Image column_frame()
{
    Image image(240, 240, 300);
    for (unsigned y = 0; y < 240; ++y)
        for (unsigned x = 1; x < 240; x += 2)
            image.at(x, y) = 304;
    return image;
}

TEST(second_percentile_in_records)
{
    struct Row {
        const char* content;
        uint16_t q;
        uint16_t q2;
        unsigned p;
        unsigned p2;
    };
    const std::vector<Row> rows = {
        {"spike", 6554, 289, 0, 1},     // K 5107, K2 225 = centres at 1 or above
        {"spike", 289, 289, 1, 1},      // q2 equal to q
        {"spike", 655, 288, 0, 1},      // K2 224
        {"spike", 655, 290, 0, 0},      // K2 226
        {"spike", 655, 0, 0, kSpikeVis},  // K2 1
        {"spike", 655, 65535, 0, 0},    // K2 51075
        {"columns", 32770, 32769, 124, 125},  // K 25539, K2 25538
        {"columns", 32769, 32770, 125, 124},
        {"columns", 655, 65535, 125, 124},    // K2 51075 of 51076
        {"columns", 655, 0, 125, 125},
    };
    for (const Row& row : rows) {
        Block block(0x01);
        Params params = small_params();
        params.percentile = row.q;
        params.percentile2 = row.q2;
        params.scale_weight[0] = 3;
        configure(block, params);
        send_frame(block, std::string(row.content) == "spike" ? spike_frame() : column_frame(), 0);
        const std::vector<Record> records = block.take_records();
        CHECK_EQ(records.size(), size_t(2));
        const std::vector<uint32_t>& words = records[1].words;
        std::cout << "    " << row.content << " q " << row.q << " q2 " << row.q2 << ": P " << (words[4] >> 24)
                  << " P2 " << (words[5] >> 24) << "\n";
        CHECK_EQ(words[4], uint32_t(row.p) << 24 | kSpikeScored);
        CHECK_EQ(words[5], uint32_t(row.p2) << 24);
        CHECK_EQ(words[kFrameScoreWord], 3 * row.p);
        CHECK_EQ(words[kFrameScore2Word], 3 * row.p2);
    }
}

TEST(second_score_over_enabled_scales)
{
    Block block(0x1F);
    Params params = small_params();
    params.scale_enable = 0x1B;
    params.percentile2 = 20000;
    params.scale_weight = {1, 2, 3, 4, 5};
    configure(block, params);
    send_frame(block, generate_frame(make_case("mixed", 4, 240, 240), 0), 0);
    const std::vector<Record> records = block.take_records();
    CHECK_EQ(records.size(), size_t(5));
    const std::vector<uint32_t>& words = records.back().words;
    uint32_t score = 0, score2 = 0;
    for (int s = 0; s < kScales; ++s) {
        const uint32_t a = words[kHeaderWords + 2 * s], b = words[kHeaderWords + 2 * s + 1];
        if (s == 2) {
            CHECK_EQ(a, 0u);
            CHECK_EQ(b, 0u);
            continue;
        }
        // q2 above q gives K2 at least K, so P2 at most P
        CHECK(b >> 24 <= a >> 24);
        score += params.scale_weight[s] * (a >> 24);
        score2 += params.scale_weight[s] * (b >> 24);
    }
    CHECK_EQ(words[kFrameScoreWord], score);
    CHECK_EQ(words[kFrameScore2Word], score2);
    CHECK(score2 != 0);
    CHECK(score2 != score);
}

TEST(new_registers_shadowed_like_percentile)
{
    Block block(0x01);
    configure(block, small_params());

    // Refuse both while the commit is pending
    CHECK(!block.reg_write(reg::kPercentile2, 100));
    CHECK(!block.reg_write(reg::kPersistThreshold, 5));
    send_frame(block, spike_frame(), 0);
    check_spike(block.take_records(), true, 1);
    CHECK(!block.reg_write(reg::kPersistThreshold, 5));
    block.clock(kCopyPendingCycles);

    // Keep 16 and 8 bits and read the shadow back
    CHECK(block.reg_write(reg::kPercentile2, 0x12345));
    CHECK(block.reg_write(reg::kPersistThreshold, 0x1E9));
    CHECK_EQ(block.reg_read(reg::kPercentile2).data, 0x2345u);
    CHECK_EQ(block.reg_read(reg::kPersistThreshold).data, 0xE9u);
    CHECK_EQ(block.active().percentile2, 6554);
    CHECK_EQ(unsigned(block.active().persist_threshold), 32u);

    // Score the next frame with the old values, the one after the commit with the new
    spike_step(block, false, 2);
    CHECK(block.reg_write(reg::kCommit, 1));
    CHECK(!block.reg_write(reg::kPercentile2, 7));
    CHECK_EQ(block.reg_read(reg::kPercentile2).data, 0x2345u);
    send_frame(block, spike_frame(), 0);
    CHECK_EQ(block.active().percentile2, 0x2345);
    CHECK_EQ(unsigned(block.active().persist_threshold), 0xE9u);
    check_spike(block.take_records(), true, 0);

    // Write both with param_writes after PERCENTILE
    Params params = small_params();
    params.percentile2 = 4321;
    params.persist_threshold = 7;
    const std::vector<RegWrite> writes = param_writes(params, false);
    auto at = [&](uint16_t addr) {
        return std::find_if(writes.begin(), writes.end(), [&](const RegWrite& w) { return w.addr == addr; });
    };
    CHECK(at(reg::kPercentile2) != writes.end());
    CHECK_EQ(at(reg::kPercentile2)->data, 4321u);
    CHECK_EQ(at(reg::kPersistThreshold)->data, 7u);
    CHECK(at(reg::kPercentile) + 1 == at(reg::kPercentile2));
    CHECK(at(reg::kPercentile2) + 1 == at(reg::kPersistThreshold));
}

// Committed cases

TEST(committed_cases)
{
    for (const std::string& file : case_files()) {
        const CaseSpec spec = read_case(file);
        Block block(0x1F);
        block.set_compute_all(true);
        configure(block, spec.params);
        unsigned checked = 0;
        for (unsigned f = 0; f < spec.frames; ++f) {
            send_frame(block, generate_frame(spec, f), uint16_t(f), !spec.restart.empty() && spec.restart[f]);
            block.clock(kTableCopyCycles);
            const FrameScore& score = block.last_score();
            auto measure = [&](const std::string& key) -> uint64_t {
                const int s = key.back() - '0';
                if (key == "score")
                    return score.score;
                if (key == "score2")
                    return score.score2;
                if (key.rfind("masked", 0) == 0)
                    return score.scales[s].masked;
                if (key.rfind("scored", 0) == 0)
                    return score.scales[s].scored;
                if (key.rfind("percentile2_", 0) == 0)
                    return score.scales[s].percentile2;
                if (key.rfind("percentile", 0) == 0)
                    return score.scales[s].percentile;
                if (key.rfind("map_max", 0) == 0)
                    return *std::max_element(score.scales[s].map.begin(), score.scales[s].map.end());
                throw Failure{file + ": unknown expectation " + key};
            };

            // Check exact values, then lower bounds
            for (const auto& [key, value] : spec.expect) {
                const uint64_t got = measure(key);
                if (got != parse_number(key, value))
                    throw Failure{file + ": frame " + std::to_string(f) + " " + key + " is " + std::to_string(got) +
                                  ", expected " + value};
                ++checked;
            }
            for (const auto& [key, value] : spec.expect_min) {
                const uint64_t got = measure(key);
                if (got < parse_number(key, value))
                    throw Failure{file + ": frame " + std::to_string(f) + " " + key + " is " + std::to_string(got) +
                                  ", expected at least " + value};
                ++checked;
            }
            for (int s = 0; s < kScales; ++s)
                checked += score.scales[s].checked_windows > 0;
        }
        const size_t maps = size_t(__builtin_popcount(spec.params.scale_enable & 0x1F));
        const std::vector<Record> records = block.take_records();
        CHECK_EQ(records.size(), (maps + 1) * spec.frames);

        // Restart the first frame, after the commit, and every frame that the case lists
        for (size_t i = 0; i < records.size(); ++i) {
            const size_t f = i / (maps + 1);
            CHECK_EQ(records[i].header().restarted(), f == 0 || (!spec.restart.empty() && spec.restart[f]));
        }
        std::cout << "    " << spec.name << ": " << spec.frames << " frame(s), " << checked << " checks\n";
    }
}

// Frames from a raw file

// Return the message of the FormatError that body throws, or an empty string
std::string format_error_of(const std::function<void()>& body)
{
    try {
        body();
    } catch (const FormatError& error) {
        return error.what();
    }
    return "";
}

TEST(file_generator_reads_frames)
{
    const std::string folder = options.build + "/file_generator";
    int status = 0;
    run_command("mkdir -p " + folder, &status);
    CHECK_EQ(status, 0);

    // Write four frames that differ from one another
    const CaseSpec source = make_case("mixed", 7, 288, 264, {{"step", "3"}});
    std::vector<Image> frames;
    for (unsigned f = 0; f < 4; ++f)
        frames.push_back(generate_frame(source, f));
    CHECK(!(frames[1] == frames[2]));
    write_raw_frames(folder + "/kept.raw", frames);

    // Name frames 1 and 2 by a path relative to the case file, with parameters beside them
    std::ofstream(folder + "/replay.case") << "generator = file\npath = kept.raw\nfirst = 1\nframes = 2\n"
                                              "width = 288\nheight = 264\nrestart = 0\npersist_threshold = 5\n";
    const CaseSpec spec = read_case(folder + "/replay.case");
    CHECK_EQ(spec.options.at("path"), folder + "/kept.raw");
    CHECK_EQ(spec.frames, 2u);
    CHECK_EQ(unsigned(spec.params.persist_threshold), 5u);
    CHECK(spec.restart == std::vector<bool>({true, false}));
    CHECK(generate_frame(spec, 0) == frames[1]);
    CHECK(generate_frame(spec, 1) == frames[2]);

    // Take an absolute path, frame 0 by default, and the step of every generator
    const CaseSpec direct = make_case("file", 1, 288, 264, {{"path", folder + "/kept.raw"}, {"step", "2"}});
    CHECK(generate_frame(direct, 0) == frames[0]);
    Image stepped = frames[3];
    for (uint16_t& code : stepped.pixels)
        code = uint16_t(std::min(1023, code + 6));
    CHECK(generate_frame(direct, 3) == stepped);

    // Refuse a frame beyond the file, a missing path, a code above 1023, a size mismatch and a numeric option
    std::string text = format_error_of([&] { generate_frame(spec, 3); });
    std::cout << "    expected: " << text << "\n";
    CHECK(text.find("frame 4 asked, the file holds 4") != std::string::npos);
    CHECK(!format_error_of([&] { generate_frame(make_case("file", 1, 288, 264), 0); }).empty());
    CHECK(!format_error_of([&] { generate_frame(make_case("file", 1, 288, 264, {{"path", folder + "/none.raw"}}), 0); })
               .empty());
    CHECK(!format_error_of([&] { generate_frame(make_case("file", 1, 240, 240, {{"path", folder + "/kept.raw"}}), 0); })
               .empty());
    CHECK(!format_error_of([&] { make_case("file", 1, 288, 264, {{"code", "5"}}); }).empty());
    Image high = frames[0];
    high.pixels[1000] = 1024;
    write_raw_frames(folder + "/high.raw", {high});
    text = format_error_of([&] { generate_frame(make_case("file", 1, 288, 264, {{"path", folder + "/high.raw"}}), 0); });
    CHECK(text.find("sample 1000 of frame 0 is above 1023") != std::string::npos);

    // Copy the named frames with bvm_gen
    if (options.tools.empty())
        throw Failure{"no --tools folder given"};
    run_command(options.tools + "/bvm_gen --case " + folder + "/replay.case -o " + folder + "/copy.raw 2>&1", &status);
    CHECK_EQ(status, 0);
    const std::vector<Image> copy = read_raw_frames(folder + "/copy.raw", 288, 264);
    CHECK_EQ(copy.size(), size_t(2));
    CHECK(copy[0] == frames[1] && copy[1] == frames[2]);
}

// Command-line tools

TEST(tools_end_to_end)
{
    if (options.tools.empty())
        throw Failure{"no --tools folder given"};
    const std::string work = options.build + "/tools_test";
    int status = 0;
    run_command("mkdir -p " + work, &status);
    CHECK_EQ(status, 0);

    const std::string case_file = options.cases + "/smoke_mixed.case";
    run_command(options.tools + "/bvm_gen --case " + case_file + " -o " + work + "/frames.raw", &status);
    CHECK_EQ(status, 0);
    run_command(options.tools + "/bvm_model --params " + case_file + " --frames " + work + "/frames.raw -o " + work +
                    "/records.bin",
                &status);
    CHECK_EQ(status, 0);

    const CaseSpec spec = read_case(case_file);
    Block block(0x01);
    configure(block, spec.params);
    std::vector<uint32_t> expected;
    for (unsigned f = 0; f < spec.frames; ++f) {
        send_frame(block, generate_frame(spec, f), uint16_t(f));
        for (const Record& r : block.take_records())
            expected.insert(expected.end(), r.words.begin(), r.words.end());
    }
    CHECK(read_words(work + "/records.bin") == expected);

    const std::string dump = run_command(options.tools + "/bvm_dump " + work + "/records.bin", &status);
    CHECK_EQ(status, 0);
    CHECK(dump.find("frame record") != std::string::npos);

    // Reject a truncated frame file
    run_command("head -c 1000 " + work + "/frames.raw > " + work + "/short.raw", &status);
    run_command(options.tools + "/bvm_model --params " + case_file + " --frames " + work + "/short.raw -o " + work +
                    "/bad.bin 2>&1",
                &status);
    CHECK(status != 0);

    // Run a chain with the case's restart list, then with one from the command line
    const std::string chain_case = options.cases + "/persist_restart.case";
    run_command(options.tools + "/bvm_gen --case " + chain_case + " -o " + work + "/chain.raw", &status);
    CHECK_EQ(status, 0);
    auto check_chain = [&](const std::string& extra, const std::vector<bool>& restart,
                           const std::vector<unsigned>& counts) {
        run_command(options.tools + "/bvm_model --params " + chain_case + " --frames " + work + "/chain.raw -o " +
                        work + "/chain.bin " + extra,
                    &status);
        CHECK_EQ(status, 0);
        const std::vector<Record> records = split_records(read_words(work + "/chain.bin"));
        CHECK_EQ(records.size(), size_t(8));
        for (size_t f = 0; f < 4; ++f) {
            const Record& map = records[2 * f];
            CHECK_EQ(records[2 * f + 1].header().restarted(), bool(restart[f]));
            CHECK_EQ(map.header().restarted(), bool(restart[f]));
            for (size_t w = kHeaderWords; w < map.words.size(); ++w)
                CHECK_EQ(map.words[w] >> 8, counts[f]);
        }
    };
    check_chain("", {true, false, true, false}, {1, 2, 1, 2});
    check_chain("--restart 1,3", {true, true, false, true}, {1, 1, 2, 1});
    check_chain("--restart ''", {true, false, false, false}, {1, 2, 3, 4});
    run_command(options.tools + "/bvm_model --params " + chain_case + " --frames " + work +
                    "/chain.raw --restart 4 2>&1",
                &status);
    CHECK(status != 0);
    const std::string chain_dump = run_command(options.tools + "/bvm_dump " + work + "/chain.bin", &status);
    CHECK_EQ(status, 0);
    CHECK(chain_dump.find("restarted") != std::string::npos);
    CHECK(chain_dump.find("score2") != std::string::npos);

    // Build a sequence of two contents with --append
    const std::string gen = options.tools + "/bvm_gen --generator flat --width 240 --height 240 -o " + work +
                            "/sequence.raw --option code=";
    run_command(gen + "300 2>&1", &status);
    CHECK_EQ(status, 0);
    run_command(gen + "301 --append 2>&1", &status);
    CHECK_EQ(status, 0);
    const std::vector<Image> sequence = read_raw_frames(work + "/sequence.raw", 240, 240);
    CHECK_EQ(sequence.size(), size_t(2));
    CHECK(sequence[0] == Image(240, 240, 300));
    CHECK(sequence[1] == Image(240, 240, 301));
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<std::string> selected;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::cerr << arg << " needs a value\n";
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--cases")
            options.cases = value();
        else if (arg == "--tools")
            options.tools = value();
        else if (arg == "--contrast-script")
            options.contrast_script = value();
        else if (arg == "--build")
            options.build = value();
        else
            selected.push_back(arg);
    }

    int passed = 0, failed = 0;
    for (const Test& test : tests()) {
        if (!selected.empty() && std::find(selected.begin(), selected.end(), test.name) == selected.end())
            continue;
        std::cout << "test " << test.name << std::endl;
        try {
            test.body();
            std::cout << "  pass" << std::endl;
            ++passed;
        } catch (const Failure& failure) {
            std::cout << "  FAIL " << failure.text << std::endl;
            ++failed;
        } catch (const std::exception& error) {
            std::cout << "  FAIL exception: " << error.what() << std::endl;
            ++failed;
        }
    }
    if (!selected.empty() && passed + failed != int(selected.size())) {
        std::cout << "unknown test name among the arguments" << std::endl;
        ++failed;
    }
    std::cout << passed << " passed, " << failed << " failed" << std::endl;
    return failed ? 1 : 0;
}
