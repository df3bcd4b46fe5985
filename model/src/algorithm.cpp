// Fixed-point banding algorithm

#include "bvm/algorithm.h"

#include <algorithm>
#include <sstream>

namespace bvm {

namespace {

unsigned clamp_index(int i, unsigned size)
{
    if (i < 0)
        return 0;
    if (unsigned(i) >= size)
        return size - 1;
    return unsigned(i);
}

std::string describe(const Location& where)
{
    std::ostringstream text;
    text << "scale " << where.scale << " centre (" << where.cx << ", " << where.cy << ")";
    return text.str();
}

}  // namespace

Image decimate(const Image& input, const Taps& h, const Taps& v, unsigned shift)
{
    Image output(input.width / 2, input.height / 2);

    // Filter rows
    std::vector<uint32_t> hmid(size_t(input.height) * output.width);
    for (unsigned r = 0; r < input.height; ++r) {
        for (unsigned x = 0; x < output.width; ++x) {
            uint32_t hsum = 0;
            for (int i = 0; i < 4; ++i)
                hsum += uint32_t(h[i]) * input.at(clamp_index(int(2 * x) - 1 + i, input.width), r);
            hmid[size_t(r) * output.width + x] = hsum >> 2;
        }
    }

    // Filter columns and round
    const uint64_t round = shift ? uint64_t(1) << (shift - 1) : 0;
    for (unsigned y = 0; y < output.height; ++y) {
        for (unsigned x = 0; x < output.width; ++x) {
            uint64_t vsum = 0;
            for (int j = 0; j < 4; ++j)
                vsum += uint64_t(v[j]) * hmid[size_t(clamp_index(int(2 * y) - 1 + j, input.height)) * output.width + x];
            output.at(x, y) = uint16_t(std::min<uint64_t>(kCodeMax, (vsum + round) >> shift));
        }
    }
    return output;
}

Neighbours neighbour_counts(unsigned v, const Bins& window, unsigned min, unsigned max)
{
    // Compare at 11 bits so that v - k and v + k never wrap
    Neighbours n;
    for (unsigned k = 1; k <= unsigned(kSteps); ++k) {
        const int below = int(v) - int(k);
        const int above = int(v) + int(k);
        n.minus[k - 1] = below < int(min) ? 0 : window[unsigned(below) & (kBins - 1)];
        n.plus[k - 1] = above > int(max) ? 0 : window[unsigned(above) & (kBins - 1)];
    }
    return n;
}

StepWeights step_weights(const ContrastSteps& tables, unsigned v)
{
    StepWeights weights{};
    for (int k = 0; k < kSteps; ++k)
        weights[k] = tables[k][v & kCodeMax];
    return weights;
}

unsigned sobel_magnitude(const Image& image, unsigned cx, unsigned cy)
{
    auto p = [&](int dx, int dy) { return int(image.at(cx + dx, cy + dy)); };
    int gx = (p(1, -1) + 2 * p(1, 0) + p(1, 1)) - (p(-1, -1) + 2 * p(-1, 0) + p(-1, 1));
    int gy = (p(-1, 1) + 2 * p(0, 1) + p(1, 1)) - (p(-1, -1) + 2 * p(0, -1) + p(1, -1));
    return unsigned(std::abs(gx) + std::abs(gy));
}

bool is_masked(unsigned min, unsigned max, unsigned gradient, unsigned threshold)
{
    return max - min >= 32 || gradient > threshold;
}

unsigned visibility(bool masked, const Neighbours& n, const StepWeights& contrast)
{
    if (masked)
        return 0;
    uint32_t strongest = 0;
    for (int k = 0; k < kSteps; ++k) {
        const uint32_t product = uint32_t(n.minus[k] + n.plus[k]) * contrast[k];
        strongest = std::max(strongest, product);
    }
    return std::min<uint32_t>(255, (strongest + 2048u) >> 12);
}

ExactCounts exact_counts(const Image& image, unsigned cx, unsigned cy, unsigned v)
{
    ExactCounts exact;
    exact.min = kCodeMax;
    exact.max = 0;
    for (unsigned y = cy - kHalfWindow; y <= cy + kHalfWindow; ++y) {
        for (unsigned x = cx - kHalfWindow; x <= cx + kHalfWindow; ++x) {
            const unsigned c = image.at(x, y);
            exact.min = std::min(exact.min, c);
            exact.max = std::max(exact.max, c);
            const int offset = int(c) - int(v);
            if (offset == 0)
                ++exact.centre;
            else if (offset < 0 && offset >= -kSteps)
                ++exact.minus[-offset - 1];
            else if (offset > 0 && offset <= kSteps)
                ++exact.plus[offset - 1];
        }
    }
    return exact;
}

void check_window_range(unsigned min, unsigned max, const ExactCounts& exact, const Location& where)
{
    if (min == exact.min && max == exact.max)
        return;
    std::ostringstream text;
    text << "window range mismatch at " << describe(where) << ": pipeline [" << min << ", " << max
         << "], exact [" << exact.min << ", " << exact.max << "]";
    throw CountMismatch(text.str());
}

void check_folded_counts(unsigned v, const Bins& window, unsigned min, unsigned max, const Neighbours& used,
                         const ExactCounts& exact, const Location& where)
{
    if (max - min >= 32)
        return;

    auto fail = [&](const char* what, int code, unsigned folded, unsigned truth) {
        std::ostringstream text;
        text << "folded count mismatch at " << describe(where) << ": " << what << " code " << code << " folded "
             << folded << ", exact " << truth << " (v " << v << ", window [" << min << ", " << max << "])";
        throw CountMismatch(text.str());
    };

    // Compare every folded bin in range
    for (int offset = -kSteps; offset <= kSteps; ++offset) {
        const int code = int(v) + offset;
        if (code < int(min) || code > int(max))
            continue;
        const unsigned truth = offset == 0  ? exact.centre
                               : offset < 0 ? exact.minus[-offset - 1]
                                            : exact.plus[offset - 1];
        const unsigned folded = window[unsigned(code) & (kBins - 1)];
        if (folded != truth)
            fail("bin of", code, folded, truth);
    }

    // Compare the eight counts the score used
    for (int k = 1; k <= kSteps; ++k) {
        if (used.minus[k - 1] != exact.minus[k - 1])
            fail("n_minus for", int(v) - k, used.minus[k - 1], exact.minus[k - 1]);
        if (used.plus[k - 1] != exact.plus[k - 1])
            fail("n_plus for", int(v) + k, used.plus[k - 1], exact.plus[k - 1]);
    }
}

ScalePipeline::ScalePipeline(unsigned max_width)
    : max_width_(max_width),
      column_words_(max_width),
      column_bins_(max_width),
      column_min_(max_width),
      column_max_(max_width)
{
}

void ScalePipeline::start_frame(unsigned width, unsigned height)
{
    if (width > max_width_ || width < kWindow || height < kWindow)
        throw std::invalid_argument("scale pipeline: frame size out of range");
    width_ = width;
    height_ = height;
    x_ = 0;
    y_ = 0;
}

bool ScalePipeline::push(uint16_t code, Window* scored)
{
    if (y_ >= height_)
        throw std::logic_error("scale pipeline: pixel beyond the last row");

    const unsigned x = x_;
    const unsigned y = y_;
    ColumnWord& word = column_words_[x];
    Bins& bins = column_bins_[x];
    const unsigned bin = code & (kBins - 1);

    // Update column histogram
    if (y == 0) {
        bins.fill(0);
        bins[bin] = 1;
    } else {
        bins[bin] = uint8_t((bins[bin] + 1) & 15);
        if (y >= unsigned(kWindow)) {
            unsigned leaving = word.codes[kWindow - 1] & (kBins - 1);
            bins[leaving] = uint8_t((bins[leaving] - 1) & 15);
        }
    }

    // Shift column word
    for (int i = kWindow - 1; i > 0; --i)
        word.codes[i] = word.codes[i - 1];
    word.codes[0] = code;

    // Reduce column word
    const unsigned valid = std::min(y + 1, unsigned(kWindow));
    uint16_t lo = word.codes[0], hi = word.codes[0];
    for (unsigned i = 1; i < valid; ++i) {
        lo = std::min(lo, word.codes[i]);
        hi = std::max(hi, word.codes[i]);
    }
    column_min_[x] = lo;
    column_max_[x] = hi;

    // Slide window vector
    if (x == 0) {
        window_ = bins;
    } else {
        for (int b = 0; b < kBins; ++b)
            window_[b] = uint8_t(window_[b] + bins[b]);
        if (x >= unsigned(kWindow)) {
            const Bins& old = column_bins_[x - kWindow];
            for (int b = 0; b < kBins; ++b)
                window_[b] = uint8_t(window_[b] - old[b]);
        }
    }

    // Advance raster position
    if (++x_ == width_) {
        x_ = 0;
        ++y_;
    }

    if (x < unsigned(kWindow - 1) || y < unsigned(kWindow - 1))
        return false;

    // Slide window range
    const unsigned first = x + 1 - kWindow;
    uint16_t wmin = column_min_[first], wmax = column_max_[first];
    for (unsigned c = first + 1; c <= x; ++c) {
        wmin = std::min(wmin, column_min_[c]);
        wmax = std::max(wmax, column_max_[c]);
    }
    if (scored) {
        scored->cx = x - kHalfWindow;
        scored->cy = y - kHalfWindow;
        scored->bins = window_;
        scored->min = wmin;
        scored->max = wmax;
    }
    return true;
}

uint32_t percentile_rank(uint32_t scored, uint16_t q)
{
    uint32_t rank = uint32_t((uint64_t(scored) * q) >> 16);
    return std::max<uint32_t>(1, rank);
}

unsigned percentile_level(const std::array<uint32_t, kVisLevels>& histogram, uint32_t rank)
{
    uint64_t above = 0;
    for (int t = kVisLevels - 1; t >= 0; --t) {
        above += histogram[t];
        if (above >= rank)
            return unsigned(t);
    }
    return 0;
}

uint8_t persistence_count(unsigned max_vis, unsigned previous, unsigned threshold)
{
    if (max_vis < threshold)
        return 0;
    return uint8_t(std::min(255u, previous + 1));
}

FrameScorer::FrameScorer()
{
    for (int s = 0; s < kScales; ++s)
        pipelines_.emplace_back(kMaxWidth >> s);
}

std::vector<Image> FrameScorer::pyramid(const Image& frame, const Params& params, int levels) const
{
    std::vector<Image> images{frame};
    for (int s = 1; s < levels; ++s)
        images.push_back(decimate(images.back(), params.decim_h[s - 1], params.decim_v[s - 1], params.decim_shift[s - 1]));
    return images;
}

ScaleResult FrameScorer::score_scale(const Image& image, int s, const Params& params)
{
    ScaleResult result;
    result.computed = true;
    result.width = image.width;
    result.height = image.height;
    result.nbx = (image.width + block_size(s) - 1) / block_size(s);
    result.nby = (image.height + block_size(s) - 1) / block_size(s);
    result.map.assign(size_t(result.nbx) * result.nby, 0);

    ScalePipeline& pipeline = pipelines_[s];
    pipeline.start_frame(image.width, image.height);
    const unsigned block_shift = 6 - s;
    const unsigned threshold = params.grad_threshold[s] & 0x1FFF;
    const ContrastSteps& contrast = params.contrast[s];

    Window window;
    for (unsigned y = 0; y < image.height; ++y) {
        for (unsigned x = 0; x < image.width; ++x) {
            if (!pipeline.push(image.at(x, y), &window))
                continue;

            // Score centre
            const unsigned v = image.at(window.cx, window.cy);
            const Neighbours n = neighbour_counts(v, window.bins, window.min, window.max);
            const unsigned g = sobel_magnitude(image, window.cx, window.cy);
            const bool masked = is_masked(window.min, window.max, g, threshold);
            const unsigned vis = visibility(masked, n, step_weights(contrast, v));

            // Check against exact counts
            const Location where{s, window.cx, window.cy};
            const ExactCounts exact = exact_counts(image, window.cx, window.cy, v);
            check_window_range(window.min, window.max, exact, where);
            if (window.max - window.min < 32) {
                check_folded_counts(v, window.bins, window.min, window.max, n, exact, where);
                ++result.checked_windows;
            }

            // Pool
            ++result.histogram[vis];
            ++result.scored;
            result.masked += masked;
            uint8_t& cell = result.map[size_t(window.cy >> block_shift) * result.nbx + (window.cx >> block_shift)];
            cell = std::max<uint8_t>(cell, uint8_t(vis));
        }
    }

    result.rank = percentile_rank(result.scored, params.percentile);
    result.percentile = percentile_level(result.histogram, result.rank);
    result.rank2 = percentile_rank(result.scored, params.percentile2);
    result.percentile2 = percentile_level(result.histogram, result.rank2);
    return result;
}

FrameScore FrameScorer::score(const Image& frame, const Params& params, uint8_t compute_mask, uint8_t enabled_mask)
{
    FrameScore out;
    compute_mask |= enabled_mask;
    int levels = 0;
    for (int s = 0; s < kScales; ++s)
        if (compute_mask >> s & 1)
            levels = s + 1;

    std::vector<Image> images = pyramid(frame, params, levels);
    for (int s = 0; s < levels; ++s)
        if (compute_mask >> s & 1)
            out.scales[s] = score_scale(images[s], s, params);

    out.enabled = enabled_mask & 0x1F;
    for (int s = 0; s < kScales; ++s) {
        if (!(out.enabled >> s & 1))
            continue;
        out.score += uint32_t(params.scale_weight[s]) * out.scales[s].percentile;
        out.score2 += uint32_t(params.scale_weight[s]) * out.scales[s].percentile2;
    }
    return out;
}

}  // namespace bvm
