// Scale smoke test
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "pool_reference.h"
#include "Vbvm_scale.h"
#include "verilated.h"

#ifndef SCALE
#error "SCALE must be defined"
#endif

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL: %s\n", what.c_str());
    }
}

// Default table of a k-code step
uint16_t contrast(unsigned k, unsigned v) {
    return uint16_t(k * 594176u / (v + 256u));
}

struct Reference {
    uint32_t scored = 0, masked = 0;
    unsigned percentile = 0, percentile2 = 0;
    unsigned nbx = 0, nby = 0;
    std::vector<uint8_t> map;
};

// Direct evaluation of every window of a scale image
Reference score(const std::vector<uint16_t>& image, unsigned w, unsigned h, unsigned block, unsigned threshold,
                unsigned quantile, unsigned quantile2) {
    Reference ref;
    ref.nbx = (w + block - 1) / block;
    ref.nby = (h + block - 1) / block;
    ref.map.assign(ref.nbx * ref.nby, 0);
    std::vector<uint32_t> hist(256, 0);
    auto p = [&](unsigned y, unsigned x) { return int(image[y * w + x]); };
    for (unsigned cy = 7; cy + 8 <= h; cy++)
        for (unsigned cx = 7; cx + 8 <= w; cx++) {
            unsigned bins[32] = {};
            int mn = 1023, mx = 0;
            for (unsigned y = cy - 7; y <= cy + 7; y++)
                for (unsigned x = cx - 7; x <= cx + 7; x++) {
                    bins[p(y, x) & 31]++;
                    mn = std::min(mn, p(y, x));
                    mx = std::max(mx, p(y, x));
                }
            // Take the strongest step, with codes outside the window range counted as absent
            int v = p(cy, cx);
            uint64_t strongest = 0;
            for (int k = 1; k <= 4; k++) {
                unsigned nm = (v - k < mn) ? 0 : bins[(v - k) & 31];
                unsigned np = (v + k > mx) ? 0 : bins[(v + k) & 31];
                strongest = std::max<uint64_t>(strongest, uint64_t(nm + np) * contrast(unsigned(k), unsigned(v)));
            }
            int gx = (p(cy - 1, cx + 1) + 2 * p(cy, cx + 1) + p(cy + 1, cx + 1)) -
                     (p(cy - 1, cx - 1) + 2 * p(cy, cx - 1) + p(cy + 1, cx - 1));
            int gy = (p(cy + 1, cx - 1) + 2 * p(cy + 1, cx) + p(cy + 1, cx + 1)) -
                     (p(cy - 1, cx - 1) + 2 * p(cy - 1, cx) + p(cy - 1, cx + 1));
            bool masked = (mx - mn >= 32) || (unsigned(std::abs(gx) + std::abs(gy)) > threshold);
            unsigned vis = 0;
            if (!masked) {
                uint64_t t = (strongest + 2048) >> 12;
                vis = t > 255 ? 255 : unsigned(t);
            }
            hist[vis]++;
            ref.scored++;
            ref.masked += masked;
            uint8_t& cell = ref.map[(cy / block) * ref.nbx + cx / block];
            cell = std::max<uint8_t>(cell, uint8_t(vis));
        }
    ref.percentile = rank_level(hist, ref.scored, quantile);
    ref.percentile2 = rank_level(hist, ref.scored, quantile2);
    return ref;
}

std::vector<uint16_t> make_image(unsigned w, unsigned h, unsigned seed) {
    std::mt19937 rng(seed);
    int base = 100 + int(rng() % 700);
    std::vector<uint16_t> image(w * h);
    for (unsigned y = 0; y < h; y++)
        for (unsigned x = 0; x < w; x++) {
            int v = base + int(x) / 5 + int(y) / 7;
            if ((x + y) % 11 == 0) v += int(rng() % 3);
            if (x > (3 * w) / 4 && y < h / 2) v = int(rng() % 1024);
            image[y * w + x] = uint16_t(std::min(1023, std::max(0, v)));
        }
    return image;
}

class Harness {
public:
    static constexpr unsigned kPeriod = 1u << SCALE;

    Harness() : context_(std::make_unique<VerilatedContext>()), top_(std::make_unique<Vbvm_scale>(context_.get())) {
        top_->rst = 1;
        top_->pool_gate = 1;
        top_->quantile = 655;
        top_->quantile2 = 6554;
        top_->persist_threshold = 32;
        top_->restart = 1;
        top_->threshold = 40;
        for (int i = 0; i < 4; i++) step();
        top_->rst = 0;
        cycle_ = 0;
    }

    Vbvm_scale& top() { return *top_; }

    // Advance one core cycle, with phase high in one cycle of every 2^SCALE
    void step() {
        top_->phase = (cycle_ % kPeriod) == 0;
        top_->eval();
        top_->clk = 1;
        top_->clk_core = 1;
        top_->eval();
        top_->clk = 0;
        top_->clk_core = 0;
        top_->eval();
        cycle_++;
    }

    // Advance to just before the next phase edge
    void to_phase() {
        while ((cycle_ % kPeriod) != 0) step();
    }

    void load_table() {
        top_->table_active = 1;
        for (unsigned v = 0; v < 1024; v++) {
            to_phase();
            top_->table_en = 0xF;
            top_->table_we = 1;
            top_->table_addr = 0;
            top_->table_wdata = 0;
            for (unsigned k = 0; k < 4; k++) {
                top_->table_addr |= uint64_t(v) << (10 * k);
                top_->table_wdata |= uint64_t(contrast(k + 1, v)) << (16 * k);
            }
            step();
            top_->table_en = 0;
        }
        top_->table_active = 0;
    }

    bool barrier(bool discard) {
        top_->finish = 1;
        top_->discard = discard;
        for (unsigned i = 0; i < 100000 && !top_->done; i++) step();
        return top_->done;
    }

    bool release() {
        top_->finish = 0;
        for (unsigned i = 0; i < 1000 && top_->done; i++) step();
        return !top_->done;
    }

    void frame(const std::vector<uint16_t>& image, std::mt19937& rng) {
        for (size_t i = 0; i < image.size(); i++) {
            to_phase();
            if (rng() % 4 == 0) step();
            to_phase();
            top_->in_valid = 1;
            top_->in_first = (i == 0);
            top_->in_code = image[i];
            step();
            top_->in_valid = 0;
        }
        for (unsigned i = 0; i < 1000 && top_->busy; i++) step();
    }

    unsigned map_read(unsigned row, unsigned column) {
        to_phase();
        top_->map_ren = 1;
        top_->map_raddr = (row << 5) | column;
        step();
        top_->map_ren = 0;
        top_->eval();
        return top_->map_rdata;
    }

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_scale> top_;
    uint64_t cycle_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Harness bench;
    std::mt19937 rng(SCALE + 1);
    const unsigned block = 64u >> SCALE;

    std::printf("scale %d: contrast table and clearing barrier\n", SCALE);
    bench.load_table();
    check(bench.barrier(true) && bench.release(), "clearing barrier");

    // Run two frames of one chain in each format, with a threshold of 0 in some so that every block counts
    struct Format {
        unsigned width, height, persist, quantile2;
    };
    const Format formats[] = {{288, 250, 0, 30000}, {240, 240, 8, 6554}, {240, 1080, 0, 6554}, {1920, 1080, 16, 20000}};
    unsigned seed = 1, counted_above = 0;
    for (const auto& format : formats) {
        unsigned w = format.width >> SCALE, h = format.height >> SCALE;
        if (SCALE == 0 && format.width == 1920) continue;
        bench.top().frame_width = format.width;
        bench.top().frame_height = format.height;
        bench.top().persist_threshold = format.persist;
        bench.top().quantile2 = format.quantile2;
        std::vector<uint8_t> counts;
        for (unsigned chain = 0; chain < 2; chain++) {
            std::printf("scale %d: frame %u of a chain, %ux%u from %ux%u, threshold %u\n", SCALE, chain, w, h,
                        format.width, format.height, format.persist);
            bench.top().restart = chain == 0;
            auto image = make_image(w, h, seed++);
            bench.frame(image, rng);
            check(!bench.top().busy, "pipeline drained");
            check(bench.barrier(false), "barrier done");
            Reference ref = score(image, w, h, block, 40, 655, format.quantile2);
            std::string label = std::to_string(w) + "x" + std::to_string(h) + " frame " + std::to_string(chain);
            check(bench.top().scored == ref.scored, label + ": scored count");
            check(bench.top().masked == ref.masked, label + ": masked count");
            if (bench.top().percentile != ref.percentile || bench.top().percentile2 != ref.percentile2)
                std::printf("  percentiles got %u and %u want %u and %u\n", bench.top().percentile,
                            bench.top().percentile2, ref.percentile, ref.percentile2);
            check(bench.top().percentile == ref.percentile, label + ": percentile");
            check(bench.top().percentile2 == ref.percentile2, label + ": second percentile");
            check(bench.top().map_columns == ref.nbx && bench.top().map_rows == ref.nby, label + ": map size");
            if (chain == 0) counts.assign(ref.map.size(), 0);
            unsigned errors = 0, counted = 0;
            for (unsigned by = 0; by < ref.nby; by++)
                for (unsigned bx = 0; bx < ref.nbx; bx++) {
                    unsigned i = by * ref.nbx + bx;
                    counts[i] = ref.map[i] >= format.persist ? std::min(255, counts[i] + 1) : 0;
                    counted += counts[i] == 2;
                    unsigned got = bench.map_read(by, bx);
                    if (got != ((unsigned(counts[i]) << 8) | ref.map[i])) {
                        if (errors < 5)
                            std::printf("  block (%u, %u) got count %u max %u want count %u max %u\n", bx, by, got >> 8,
                                        got & 0xFF, counts[i], ref.map[i]);
                        errors++;
                    }
                }
            check(errors == 0, label + ": map counts and maxima equal the reference");
            if (chain == 1 && format.persist == 0) check(counted == ref.map.size(), label + ": reference counts every block twice");
            if (chain == 1 && format.persist > 0) counted_above += counted;
            check(bench.release(), "pooling released");
        }
    }

    check(counted_above > 0, "reference counts some block twice above a threshold");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
