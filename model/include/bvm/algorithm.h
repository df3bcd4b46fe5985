// Fixed-point banding algorithm
#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

#include "bvm/image.h"
#include "bvm/params.h"

namespace bvm {

using Bins = std::array<uint8_t, kBins>;

// Decimation
Image decimate(const Image& input, const Taps& h, const Taps& v, unsigned shift);

// Score engine, with step k at index k - 1
struct Neighbours {
    std::array<unsigned, kSteps> minus{};
    std::array<unsigned, kSteps> plus{};
};

using StepWeights = std::array<uint16_t, kSteps>;

Neighbours neighbour_counts(unsigned v, const Bins& window, unsigned min, unsigned max);
StepWeights step_weights(const ContrastSteps& tables, unsigned v);
unsigned sobel_magnitude(const Image& image, unsigned cx, unsigned cy);
bool is_masked(unsigned min, unsigned max, unsigned gradient, unsigned threshold);
unsigned visibility(bool masked, const Neighbours& n, const StepWeights& contrast);

// Folded count check
class CountMismatch : public std::logic_error {
public:
    using std::logic_error::logic_error;
};

// Counts of v - k and v + k taken from the full 10-bit codes of the window
struct ExactCounts {
    std::array<unsigned, kSteps> minus{};
    std::array<unsigned, kSteps> plus{};
    unsigned centre = 0;
    unsigned min = 0;
    unsigned max = 0;
};

struct Location {
    int scale = 0;
    unsigned cx = 0;
    unsigned cy = 0;
};

ExactCounts exact_counts(const Image& image, unsigned cx, unsigned cy, unsigned v);
void check_window_range(unsigned min, unsigned max, const ExactCounts& exact, const Location& where);
void check_folded_counts(unsigned v, const Bins& window, unsigned min, unsigned max, const Neighbours& used,
                         const ExactCounts& exact, const Location& where);

// Scale pipeline
struct Window {
    unsigned cx = 0;
    unsigned cy = 0;
    Bins bins{};
    unsigned min = 0;
    unsigned max = 0;
};

class ScalePipeline {
public:
    explicit ScalePipeline(unsigned max_width = kMaxWidth);

    void start_frame(unsigned width, unsigned height);
    bool push(uint16_t code, Window* scored);

    const Bins& column_histogram(unsigned x) const { return column_bins_[x]; }
    const Bins& window_bins() const { return window_; }
    unsigned x() const { return x_; }
    unsigned y() const { return y_; }

private:
    struct ColumnWord {
        std::array<uint16_t, kWindow> codes{};
    };

    unsigned max_width_;
    unsigned width_ = 0;
    unsigned height_ = 0;
    unsigned x_ = 0;
    unsigned y_ = 0;
    std::vector<ColumnWord> column_words_;
    std::vector<Bins> column_bins_;
    std::vector<uint16_t> column_min_;
    std::vector<uint16_t> column_max_;
    Bins window_{};
};

// Pooling
struct ScaleResult {
    bool computed = false;
    unsigned width = 0;
    unsigned height = 0;
    uint32_t scored = 0;
    uint32_t masked = 0;
    uint32_t rank = 0;
    unsigned percentile = 0;
    uint32_t rank2 = 0;
    unsigned percentile2 = 0;
    std::array<uint32_t, kVisLevels> histogram{};
    unsigned nbx = 0;
    unsigned nby = 0;
    std::vector<uint8_t> map;
    std::vector<uint8_t> count;
    uint64_t checked_windows = 0;
};

uint32_t percentile_rank(uint32_t scored, uint16_t q);
unsigned percentile_level(const std::array<uint32_t, kVisLevels>& histogram, uint32_t rank);

// Persistence count of one block, with previous taken as 0 on a restarted frame
uint8_t persistence_count(unsigned max_vis, unsigned previous, unsigned threshold);

struct FrameScore {
    std::array<ScaleResult, kScales> scales;
    uint8_t enabled = 0;
    uint32_t score = 0;
    uint32_t score2 = 0;
};

// Whole-frame scoring
class FrameScorer {
public:
    FrameScorer();

    ScaleResult score_scale(const Image& image, int s, const Params& params);
    FrameScore score(const Image& frame, const Params& params, uint8_t compute_mask, uint8_t enabled_mask);

    std::vector<Image> pyramid(const Image& frame, const Params& params, int levels) const;

private:
    std::vector<ScalePipeline> pipelines_;
};

}  // namespace bvm
