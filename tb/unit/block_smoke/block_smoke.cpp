// Block smoke test
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "pool_reference.h"
#include "Vbvm_block.h"
#include "verilated.h"

namespace {

struct Pixel {
    uint16_t code = 0;
    bool sof = false;
    bool eol = false;
    bool abort = false;
    uint16_t tag = 0;
    bool restart = false;
};

struct Word {
    uint32_t data;
    bool sor;
    bool eor;
};

struct Reference {
    unsigned width = 0, height = 0;
    uint32_t scored = 0, masked = 0;
    unsigned percentile = 0, percentile2 = 0;
    unsigned nbx = 0, nby = 0;
    std::vector<uint8_t> map;
    std::vector<uint8_t> count;
};

int passed = 0;
int failed = 0;
bool planted = false;

void check(bool ok, const std::string& what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("%s: %s\n", planted ? "caught" : "FAIL", what.c_str());
    }
}

// Default table of a k-code step
uint16_t contrast(unsigned k, unsigned v) {
    return uint16_t(k * 594176u / (v + 256u));
}

// Direct evaluation of every window, independent of the incremental hardware method
Reference score_frame(const std::vector<uint16_t>& image, unsigned w, unsigned h, unsigned threshold,
                      unsigned quantile, unsigned quantile2 = 6554, unsigned block = 64) {
    Reference ref;
    ref.width = w;
    ref.height = h;
    ref.nbx = (w + block - 1) / block;
    ref.nby = (h + block - 1) / block;
    ref.map.assign(ref.nbx * ref.nby, 0);
    std::vector<uint32_t> hist(256, 0);
    auto p = [&](unsigned y, unsigned x) { return int(image[y * w + x]); };
    for (unsigned cy = 7; cy + 8 <= h; cy++) {
        for (unsigned cx = 7; cx + 8 <= w; cx++) {
            unsigned bins[32] = {};
            int mn = 1023, mx = 0;
            for (unsigned y = cy - 7; y <= cy + 7; y++)
                for (unsigned x = cx - 7; x <= cx + 7; x++) {
                    int c = p(y, x);
                    bins[c & 31]++;
                    mn = std::min(mn, c);
                    mx = std::max(mx, c);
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
            unsigned g = std::abs(gx) + std::abs(gy);
            bool masked = (mx - mn >= 32) || (g > threshold);
            unsigned vis = 0;
            if (!masked) {
                uint64_t t = (strongest + 2048) >> 12;
                vis = t > 255 ? 255 : unsigned(t);
            }
            hist[vis]++;
            ref.scored++;
            if (masked) ref.masked++;
            uint8_t& cell = ref.map[(cy / block) * ref.nbx + cx / block];
            if (vis > cell) cell = uint8_t(vis);
        }
    }
    ref.percentile = rank_level(hist, ref.scored, quantile);
    ref.percentile2 = rank_level(hist, ref.scored, quantile2);
    return ref;
}

// Ramps with steps (banding), low-level noise, both ends of the code range, a noisy strip, a hard edge
std::vector<uint16_t> make_frame(unsigned w, unsigned h, unsigned seed) {
    std::mt19937 rng(seed);
    int base = 200 + int(rng() % 500);
    int step_x = 20 + int(rng() % 60);
    int step_y = 30 + int(rng() % 80);
    unsigned edge_x = w / 3 + rng() % (w / 3);
    std::vector<uint16_t> image(w * h);
    for (unsigned y = 0; y < h; y++)
        for (unsigned x = 0; x < w; x++) {
            int v = base + int(x) / step_x + int(y) / step_y;
            if (x > w / 2 && y > h / 2) v += int(rng() % 5) - 2;
            if (x < w / 4 && y > (3 * h) / 4) v = int(rng() % 3);
            if (x > (3 * w) / 4 && y > (3 * h) / 4) v = 1023 - int(rng() % 3);
            if (x == edge_x && y < h / 2) v += 200;
            if (x > (2 * w) / 3 && y < h / 3) v = 900 + int((x + y) % 64 == 0);
            if (y > h - 30) v = int(rng() % 1024);
            image[y * w + x] = uint16_t(std::min(1023, std::max(0, v)));
        }
    return image;
}

// A flat field with a dark row and three brighter rows at the bottom. Scale 1 then holds a code one
// above the field in its last row only when that row takes input row H-1 twice, and the windows of the
// bottom centres count it.
std::vector<uint16_t> make_bottom_rows(unsigned w, unsigned h) {
    std::vector<uint16_t> image(w * h, 500);
    for (unsigned x = 0; x < w; x++) {
        image[(h - 4) * w + x] = 496;
        for (unsigned y = h - 3; y < h; y++) image[y * w + x] = 501;
    }
    return image;
}

class Bench {
public:
    Bench() : context_(std::make_unique<VerilatedContext>()), top_(std::make_unique<Vbvm_block>(context_.get())) {
        top_->clk = 0;
        top_->rst = 1;
        top_->res_space = 4000;
        top_->res_ready = 1;
        top_->eval();
    }

    Vbvm_block& top() { return *top_; }
    uint64_t cycles() const { return cycles_; }

    // Advance one clk_core cycle: sample, rising edge, drive, falling edge
    void step() {
        bool pixel_taken = top_->pix_valid && top_->pix_ready;
        if (top_->res_valid && top_->res_ready) words.push_back({top_->res_data, bool(top_->res_sor), bool(top_->res_eor)});
        if (top_->pix_valid && !top_->pix_ready && top_->rst == 0) ready_low_cycles++;
        if (top_->rst && top_->pix_ready) reset_ready_seen = true;
        if (!top_->rst && top_->pix_ready && fill_cycles == 0) fill_cycles = cycles_ - release_cycle;
        probe_states |= 1u << ((top_->dbg_probe >> 56) & 7);
        if (top_->dbg_mark & 4) end_cycle = cycles_;
        if ((top_->dbg_mark & 1) && end_cycle) barrier_cycles = cycles_ - end_cycle;
        if (top_->dbg_mark & 1) starts++;
        top_->clk = 1;
        top_->eval();
        cycles_++;
        if (pixel_taken) pixels.pop_front();
        drive_pixel();
        top_->eval();
        // Stall only words already offered, so that every record start sees res_ready high
        top_->res_ready = (res_stall && top_->res_valid) ? ((rng_() % 4) != 0) : 1;
        top_->eval();
        top_->clk = 0;
        top_->eval();
    }

    void run(unsigned n) {
        for (unsigned i = 0; i < n; i++) step();
    }

    void reset() {
        top_->rst = 1;
        top_->eval();
        run(4);
        top_->rst = 0;
        top_->eval();
        release_cycle = cycles_;
        fill_cycles = 0;
        run(2);
    }

    bool apb(bool write, uint16_t addr, uint32_t wdata, uint32_t* rdata) {
        top_->psel = 1;
        top_->penable = 0;
        top_->pwrite = write;
        top_->paddr = addr;
        top_->pwdata = wdata;
        top_->eval();
        step();
        top_->penable = 1;
        top_->eval();
        unsigned wait = 0;
        while (!top_->pready && wait < 100000) {
            step();
            wait++;
        }
        bool error = top_->pslverr;
        if (rdata) *rdata = top_->prdata;
        step();
        top_->psel = 0;
        top_->penable = 0;
        top_->eval();
        return !error && wait < 100000;
    }

    bool write(uint16_t addr, uint32_t data) { return apb(true, addr, data, nullptr); }

    uint32_t read(uint16_t addr, bool* ok = nullptr) {
        uint32_t data = 0;
        bool good = apb(false, addr, 0, &data);
        if (ok) *ok = good;
        return data;
    }

    void queue_frame(const std::vector<uint16_t>& image, unsigned w, unsigned h, uint16_t tag, unsigned rows = 0,
                     bool restart = false) {
        unsigned last_row = rows ? rows : h;
        for (unsigned y = 0; y < last_row; y++)
            for (unsigned x = 0; x < w; x++) {
                Pixel p;
                p.code = image[y * w + x];
                p.sof = (x == 0 && y == 0);
                p.eol = (x == w - 1);
                p.tag = tag;
                p.restart = restart && p.sof;
                pixels.push_back(p);
            }
    }

    // Run until the pixel queue is empty and the block waits for a frame with no result pending
    bool drain(uint64_t limit = 2000000) {
        uint64_t start = cycles_;
        while (cycles_ - start < limit) {
            run(64);
            if (!pixels.empty() || top_->res_valid) continue;
            if ((read(0x010) & 0x300) == 0) return true;
        }
        return false;
    }

    std::deque<Pixel> pixels;
    std::vector<Word> words;
    bool bubbles = false;
    bool res_stall = false;
    bool hold = false;
    uint64_t ready_low_cycles = 0;
    uint64_t release_cycle = 0;
    uint64_t fill_cycles = 0;
    bool reset_ready_seen = false;
    uint64_t end_cycle = 0;
    unsigned probe_states = 0;
    unsigned starts = 0;
    uint64_t barrier_cycles = 0;

  private:
    void drive_pixel() {
        bool gap = bubbles && (rng_() % 5 == 0);
        if (pixels.empty() || gap || hold) {
            top_->pix_valid = 0;
            return;
        }
        const Pixel& p = pixels.front();
        top_->pix_valid = 1;
        top_->pix_code = p.code;
        top_->pix_sof = p.sof;
        top_->pix_eol = p.eol;
        top_->pix_abort = p.abort;
        top_->pix_tag = p.tag;
        top_->pix_restart = p.restart;
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_block> top_;
    uint64_t cycles_ = 0;
    std::mt19937 rng_{12345};
};

std::vector<std::vector<Word>> split_records(const std::vector<Word>& words) {
    std::vector<std::vector<Word>> records;
    for (const Word& w : words) {
        if (w.sor) records.emplace_back();
        if (!records.empty()) records.back().push_back(w);
    }
    return records;
}

struct Taps {
    uint32_t h = 0x01030301, v = 0x01030301;
    unsigned shift = 4;
};

// Halve an image with the separable 4-tap filter, clamped at every edge
std::vector<uint16_t> decimate(const std::vector<uint16_t>& image, unsigned w, unsigned h, const Taps& taps) {
    const unsigned ow = w / 2, oh = h / 2;
    auto tap = [](uint32_t packed, int i) { return (packed >> (8 * i)) & 0xFF; };
    auto clamp = [](int i, unsigned n) { return unsigned(std::min(int(n) - 1, std::max(0, i))); };
    std::vector<uint32_t> mid(h * ow);
    for (unsigned r = 0; r < h; r++)
        for (unsigned x = 0; x < ow; x++) {
            uint32_t sum = 0;
            for (int i = 0; i < 4; i++) sum += tap(taps.h, i) * image[r * w + clamp(int(2 * x) - 1 + i, w)];
            mid[r * ow + x] = sum >> 2;
        }
    std::vector<uint16_t> out(ow * oh);
    for (unsigned y = 0; y < oh; y++)
        for (unsigned x = 0; x < ow; x++) {
            uint64_t sum = 0;
            for (int j = 0; j < 4; j++) sum += uint64_t(tap(taps.v, j)) * mid[clamp(int(2 * y) - 1 + j, h) * ow + x];
            const uint64_t round = taps.shift ? uint64_t(1) << (taps.shift - 1) : 0;
            out[y * ow + x] = uint16_t(std::min<uint64_t>(1023, (sum + round) >> taps.shift));
        }
    return out;
}

struct Pyramid {
    unsigned mask = 1;
    unsigned width = 0, height = 0;
    bool restart = true;
    unsigned weight[5] = {1, 1, 1, 1, 1};
    Reference scale[5];
};

// Score the enabled scales, threshold0 at scale 0 and the reset threshold elsewhere
Pyramid score_pyramid(const std::vector<uint16_t>& image, unsigned w, unsigned h, unsigned threshold0,
                      unsigned quantile, unsigned mask, const Taps* stages = nullptr, unsigned quantile2 = 6554) {
    Pyramid ref;
    ref.mask = mask;
    ref.width = w;
    ref.height = h;
    std::vector<uint16_t> level = image;
    unsigned lw = w, lh = h;
    for (unsigned s = 0; s < 5; s++) {
        if (mask >> s & 1)
            ref.scale[s] = score_frame(level, lw, lh, s == 0 ? threshold0 : 48, quantile, quantile2, 64u >> s);
        if (s < 4 && (mask >> (s + 1))) {
            level = decimate(level, lw, lh, stages ? stages[s] : Taps());
            lw /= 2;
            lh /= 2;
        }
    }
    return ref;
}

// Persistence counts of one chain, kept by the bench from the frames that it knows were scored
struct Chain {
    std::vector<uint8_t> count[5];

    // Count each block of a scored frame from the previous frame's count, or from 0 on a restart
    void score(Pyramid& ref, bool restart, unsigned threshold) {
        ref.restart = restart;
        for (unsigned s = 0; s < 5; s++) {
            Reference& scale = ref.scale[s];
            if (!(ref.mask >> s & 1)) {
                count[s].clear();
                continue;
            }
            if (!restart && count[s].size() != scale.map.size())
                check(false, "bench chain holds no count of scale " + std::to_string(s) + " for a frame without restart");
            if (restart || count[s].size() != scale.map.size()) count[s].assign(scale.map.size(), 0);
            for (size_t i = 0; i < scale.map.size(); i++)
                count[s][i] = scale.map[i] >= threshold ? uint8_t(std::min(255, count[s][i] + 1)) : 0;
            scale.count = count[s];
        }
    }
};

unsigned records_per_frame(unsigned mask) {
    unsigned count = 1;
    for (unsigned s = 0; s < 5; s++) count += mask >> s & 1;
    return count;
}

// Compare one frame's records with the reference
void check_records(const std::vector<std::vector<Word>>& records, size_t first, const Pyramid& ref,
                   uint32_t frame_number, uint8_t generation, uint16_t tag, const std::string& label) {
    const size_t count = records_per_frame(ref.mask);
    const uint32_t w2 = (uint32_t(generation) << 24) | (uint32_t(tag) << 8) | (ref.restart ? 0x20u : 0u);
    check(records.size() >= first + count, label + ": " + std::to_string(count) + " records present");
    if (records.size() < first + count) return;
    size_t index = first;
    for (unsigned s = 0; s < 5; s++) {
        if (!(ref.mask >> s & 1)) continue;
        const Reference& scale = ref.scale[s];
        const std::string name = label + " scale " + std::to_string(s);
        const auto& map = records[index++];
        unsigned map_len = 4 + scale.nbx * scale.nby;
        check(map.size() == map_len, name + ": map record length");
        if (map.size() < 4) continue;
        check(map[0].data == ((0xB5u << 24) | (2u << 20) | (2u << 16) | (s << 12) | map_len), name + ": map header");
        check(map[1].data == frame_number, name + ": map frame number");
        check(map[2].data == w2, name + ": map generation, tag and restart flag");
        check(map[3].data == ((scale.nby << 16) | scale.nbx), name + ": map size");
        check(map.back().eor, name + ": map end of record");
        check(scale.count.size() == scale.map.size(), name + ": bench has the persistence counts");
        unsigned map_errors = 0;
        for (size_t i = 0; i < scale.map.size() && i < scale.count.size() && 4 + i < map.size(); i++) {
            uint32_t want = (uint32_t(scale.count[i]) << 8) | scale.map[i];
            if (map[4 + i].data != want) {
                if (map_errors < 5)
                    std::printf("  scale %u map[%zu] got count %u max %u want count %u max %u\n", s, i,
                                (map[4 + i].data >> 8) & 0xFFFFFF, map[4 + i].data & 0xFF, scale.count[i], scale.map[i]);
                map_errors++;
            }
        }
        check(map_errors == 0, name + ": map payload (count and max_vis) equals the reference");
    }
    const auto& frame = records[index];
    check(frame.size() == 16, label + ": frame record length");
    if (frame.size() != 16) return;
    check(frame[0].data == 0xB521F010u, label + ": frame header");
    check(frame[1].data == frame_number, label + ": frame number");
    check(frame[2].data == w2, label + ": frame flags and restart");
    check(frame[3].data == ((ref.height << 16) | ref.width), label + ": frame size");
    uint32_t score = 0, score2 = 0;
    for (unsigned s = 0; s < 5; s++) {
        const Reference& scale = ref.scale[s];
        const bool on = ref.mask >> s & 1;
        uint32_t want_p = on ? (scale.percentile << 24) | scale.scored : 0;
        uint32_t want_m = on ? (scale.percentile2 << 24) | scale.masked : 0;
        if (frame[4 + 2 * s].data != want_p || frame[5 + 2 * s].data != want_m)
            std::printf("  scale %u got P=%u N=%u P2=%u M=%u want P=%u N=%u P2=%u M=%u\n", s, frame[4 + 2 * s].data >> 24,
                        frame[4 + 2 * s].data & 0xFFFFFF, frame[5 + 2 * s].data >> 24, frame[5 + 2 * s].data & 0xFFFFFF,
                        want_p >> 24, want_p & 0xFFFFFF, want_m >> 24, want_m & 0xFFFFFF);
        check(frame[4 + 2 * s].data == want_p && frame[5 + 2 * s].data == want_m,
              label + ": scale " + std::to_string(s) + " percentiles, scored and masked counts");
        if (on) {
            score += ref.weight[s] * scale.percentile;
            score2 += ref.weight[s] * scale.percentile2;
        }
    }
    if (frame[14].data != score || frame[15].data != score2)
        std::printf("  got S=%u S2=%u want S=%u S2=%u\n", frame[14].data, frame[15].data, score, score2);
    check(frame[14].data == score, label + ": frame score");
    check(frame[15].data == score2, label + ": second frame score");
    check(frame[15].eor && !frame[14].eor, label + ": frame end of record");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Chain chain;
    unsigned persist = 32;

    // Count a frame that the bench knows was scored, with the restart that the bench expects for it
    auto chained = [&](Pyramid ref, bool restart) {
        chain.score(ref, restart, persist);
        return ref;
    };

    std::printf("reset: ports while in reset\n");
    bench.run(3);
    check(!bench.top().pix_ready, "pix_ready low in reset");
    check(bench.top().pready && bench.top().pslverr, "APB error response in reset");
    bench.reset();

    std::printf("table fill: pixel held, STATUS bit 10, a table read waits\n");
    bench.pixels.push_back(Pixel{100, false, false, false, 0});
    check((bench.read(0x010) & 0x400) != 0, "STATUS bit 10 set while the fill runs");
    check(bench.read(0x008) == 1u, "CONTROL resets to enabled");
    check(bench.write(0x100, 0), "CONTRAST_ADDR entry 0");
    uint32_t first_entry = bench.read(0x104);
    uint64_t read_done = bench.cycles() - bench.release_cycle;
    std::printf("  fill %llu cycles, table read completed %llu cycles after release\n",
                (unsigned long long)bench.fill_cycles, (unsigned long long)read_done);
    check(bench.fill_cycles == 8450, "pix_ready low for the 8450 cycles of the fill");
    check(read_done > bench.fill_cycles && first_entry == contrast(1, 0), "table read waits for the fill, returns C[1][0]");
    check((bench.read(0x010) & 0x400) == 0, "STATUS bit 10 clear after the fill");
    check(bench.pixels.empty() && bench.read(0x020) == 1u, "pixel held through the fill, then dropped");

    std::printf("registers: identity, defaults and errors\n");
    check(bench.read(0x000) == 0x42564D01u, "BLOCK_ID");
    check(bench.read(0x004) == 2u, "RECORD_VERSION");
    check(bench.read(0x028) == ((1080u << 16) | 1920u), "FORMAT reset value");
    check(bench.read(0x02C) == 0x1Fu, "SCALE_ENABLE resets to all five scales");
    check(bench.read(0x030) == 655u, "PERCENTILE reset value");
    check(bench.read(0x038) == 6554u, "PERCENTILE2 reset value");
    check(bench.read(0x03C) == 32u, "PERSIST_THRESHOLD reset value");
    check(bench.read(0x0A0) == 0x4444u, "DECIM_SHIFT reset value");
    check(bench.read(0x088) == 0x01030301u, "DECIM_H[1] reset value");
    check(bench.read(0x044) == 48u, "GRAD_THRESHOLD[1] reset value");
    check(!bench.write(0x000, 5), "write to BLOCK_ID refused");
    check(!bench.write(0x0A4, 5), "unmapped address refused");
    bool ok = true;
    bench.read(0x1000, &ok);
    check(!ok, "address above the block range refused");
    check(!bench.write(0x028, (240u << 16) | 250u), "FORMAT width not a multiple of 48 refused");
    check(!bench.write(0x028, (1081u << 16) | 240u), "FORMAT height above 1080 refused");
    check(bench.read(0x028) == ((1080u << 16) | 1920u), "refused FORMAT left unchanged");
    check(bench.write(0x02C, 0x01) && bench.read(0x02C) == 1u, "SCALE_ENABLE set to scale 0 alone");

    std::printf("registers: default table after reset, no host load\n");
    const unsigned width = 288, height = 250, threshold = 40;
    check(bench.write(0x100, 0), "CONTRAST_ADDR scale 0");
    unsigned table_errors = 0;
    for (unsigned k = 1; k <= 4; k++)
        for (unsigned v = 0; v < 1024; v++) {
            uint32_t entry = bench.read(0x104);
            if (entry != contrast(k, v)) {
                if (table_errors < 5) std::printf("  step %u entry %u got %u want %u\n", k, v, entry, contrast(k, v));
                table_errors++;
            }
        }
    check(table_errors == 0, "every entry equals floor(k * 594176 / (v + 256))");
    check(bench.read(0x100) == 0u, "CONTRAST_ADDR wrapped after 4096 reads");
    check(bench.write(0x100, (3u << 10) | 1023u) && bench.read(0x104) == contrast(4, 1023) && bench.read(0x100) == 0u,
          "CONTRAST_ADDR wraps from step 4 to step 1");
    check(bench.write(0x100, 1023u) && bench.read(0x104) == contrast(1, 1023) && bench.read(0x100) == 0x400u,
          "CONTRAST_ADDR runs from step 1 into step 2");
    check(bench.write(0x100, (2u << 12) | (1u << 10) | 600u) && bench.read(0x104) == contrast(2, 600),
          "step 2 of scale 2 reads its own default");
    check(bench.write(0x100, (7u << 12) | 300u) && bench.write(0x104, contrast(1, 300)), "table write to every scale");
    check(bench.write(0x100, 300u), "CONTRAST_ADDR set");
    check(bench.read(0x104) == contrast(1, 300) && bench.read(0x104) == contrast(1, 301), "shadow table read back");
    check(bench.read(0x100) == 302u, "CONTRAST_ADDR auto-increment on reads");
    check(bench.write(0x100, (6u << 12) | 300u) && bench.read(0x104) == contrast(1, 300), "table read above scale 4 reads scale 0");
    check(bench.write(0x100, (7u << 12) | 300u) && bench.read(0x104) == contrast(1, 300), "table read of scale 7 reads scale 0");
    check(bench.write(0x100, (1u << 12) | 300u) && bench.read(0x104) == contrast(1, 300), "table read of scale 1");
    check(bench.write(0x100, (4u << 12) | 300u) && bench.read(0x104) == contrast(1, 300), "table read of scale 4");
    check(bench.write(0x100, (5u << 12) | 300u) && bench.write(0x104, 7), "table write to scale 5 accepted");
    check(bench.write(0x100, (1u << 12) | 300u) && bench.write(0x104, 7), "table write to scale 1 alone");
    check(bench.write(0x100, (1u << 12) | 300u) && bench.read(0x104) == 7u, "scale 1 entry read back");
    check(bench.write(0x100, (1u << 12) | 300u) && bench.write(0x104, contrast(1, 300)), "scale 1 entry restored");
    check(bench.write(0x100, 300u) && bench.read(0x104) == contrast(1, 300), "scale 0 table unchanged by those writes");
    check(bench.write(0x100, 302u), "CONTRAST_ADDR restored");
    check(bench.write(0x034, 0x12345678u) && bench.read(0x034) == 0x12345678u, "PROBE_SELECT reads back");
    check(bench.write(0x034, 0), "PROBE_SELECT 0");
    check(bench.write(0x028, (height << 16) | width), "FORMAT write");
    check(bench.write(0x040, threshold), "GRAD_THRESHOLD[0] write");
    check(bench.write(0x00C, 1), "COMMIT arm");
    check(bench.read(0x00C) == 1u, "COMMIT reads pending");
    check(!bench.write(0x030, 100), "shadow write refused while pending");
    check(!bench.write(0x038, 100) && !bench.write(0x03C, 1), "PERCENTILE2 and PERSIST_THRESHOLD refused while pending");
    check(bench.read(0x038) == 6554u && bench.read(0x03C) == 32u, "refused PERCENTILE2 and PERSIST_THRESHOLD unchanged");
    check(!bench.write(0x104, 5), "table write refused while pending");
    check(bench.read(0x030) == 655u, "refused shadow write left unchanged");
    check((bench.read(0x010) & 0xFF) == 0, "generation 0 before the commit");

    std::printf("frame 0: dropped pixels before the first start of frame\n");
    for (int i = 0; i < 7; i++) bench.pixels.push_back(Pixel{100, false, false, false, 0});
    bench.run(20);
    check(bench.read(0x020) == 8u, "DROPPED_PIXELS counts pixels before a frame");

    std::printf("frame 0: pixels taken and dropped while the block is disabled\n");
    auto image0 = make_frame(width, height, 1);
    check(bench.write(0x008, 0), "CONTROL disable");
    uint64_t low_before = bench.ready_low_cycles;
    bench.queue_frame(image0, width, height, 0x0102, 1);
    bench.run(2 * width);
    check(bench.pixels.empty() && bench.ready_low_cycles == low_before, "pix_ready high while disabled");
    check(bench.read(0x020) == 8u + width, "DROPPED_PIXELS counts a start of frame and its row while disabled");
    check(bench.read(0x014) == 0u && bench.read(0x018) == 0u, "no frame started or dropped while disabled");
    check((bench.read(0x010) & 0xFF) == 0, "commit not applied while disabled");
    check(bench.write(0x008, 1), "CONTROL enable");
    bench.queue_frame(image0, width, height, 0x0102);

    std::printf("frame 0: %ux%u, bubbles on the pixel port, result stalls\n", width, height);
    bench.bubbles = true;
    bench.res_stall = true;
    uint64_t frame_start = bench.cycles();
    check(bench.drain(), "frame 0 finished");
    std::printf("  %llu cycles\n", (unsigned long long)(bench.cycles() - frame_start));
    check((bench.read(0x010) & 0xFF) == 1, "generation 1 after the commit");
    check(bench.read(0x00C) == 0u, "COMMIT clear after the table copy");
    check(bench.read(0x104) == contrast(1, 302), "table copy reached the shadow bank");
    Pyramid ref0 = chained(score_pyramid(image0, width, height, threshold, 655, 0x01), true);
    auto records = split_records(bench.words);
    check(records.size() == 2, "two records for frame 0");
    check_records(records, 0, ref0, 0, 1, 0x0102, "frame 0");
    std::printf("  reference P=%u N=%u M=%u\n", ref0.scale[0].percentile, ref0.scale[0].scored, ref0.scale[0].masked);

    // Count the failures that the checker reports against a planted reference, then forget them
    auto planted_failures = [&](const Pyramid& wrong) {
        int saved_passed = passed, saved_failed = failed;
        planted = true;
        check_records(records, 0, wrong, 0, 1, 0x0102, "planted");
        planted = false;
        int caught = failed - saved_failed;
        passed = saved_passed;
        failed = saved_failed;
        return caught;
    };

    std::printf("checker: a reference with one map block changed must be rejected\n");
    {
        Pyramid wrong = ref0;
        wrong.scale[0].map[3] ^= 1;
        check(planted_failures(wrong) == 1, "checker rejects the planted map difference");
    }

    std::printf("checker: a wrong count, a wrong restart flag or a wrong second percentile must be rejected\n");
    for (int fault = 0; fault < 3; fault++) {
        Pyramid wrong = ref0;
        if (fault == 0) wrong.scale[0].count[5] ^= 2;
        if (fault == 1) wrong.restart = false;
        if (fault == 2) wrong.scale[0].percentile2 ^= 1;
        check(planted_failures(wrong) >= 1, "checker rejects planted fault " + std::to_string(fault));
    }

    std::printf("frame 1: abort after 1000 pixels, then frame 2 whole\n");
    bench.bubbles = false;
    bench.res_stall = false;
    auto image1 = make_frame(width, height, 2);
    bench.queue_frame(image1, width, height, 0x0203);
    bench.pixels.resize(1000);
    bench.pixels.push_back(Pixel{0, false, false, true, 0});
    auto image2 = make_frame(width, height, 3);
    bench.queue_frame(image2, width, height, 0x0304);
    frame_start = bench.cycles();
    check(bench.drain(), "frame 2 finished");
    std::printf("  %llu cycles\n", (unsigned long long)(bench.cycles() - frame_start));
    check(bench.read(0x018) == 1u, "DROPPED_FRAMES after abort");
    records = split_records(bench.words);
    check(records.size() == 4, "no records for the aborted frame");
    check_records(records, 2, chained(score_pyramid(image2, width, height, threshold, 655, 0x01), true), 2, 1, 0x0304,
                  "frame 2 after a discard");

    std::printf("frame 3: early start of frame, frame 4: wrong end of line, frame 5 whole at 240x240\n");
    bench.queue_frame(image1, width, height, 0x0405, 3);
    auto bad = make_frame(width, height, 4);
    size_t before = bench.pixels.size();
    bench.queue_frame(bad, width, height, 0x0506);
    bench.pixels[before + 100].eol = true;
    for (size_t i = before + 101; i < bench.pixels.size();) {
        if (bench.pixels[i].sof) break;
        bench.pixels.erase(bench.pixels.begin() + long(i));
        if (i >= before + 150) break;
    }
    check(bench.write(0x028, (240u << 16) | 240u) && bench.write(0x00C, 1), "FORMAT 240x240 and commit");
    bench.run(1);
    // Drop the remainder of the bad frame up to the next start of frame
    size_t keep = before + 150;
    if (bench.pixels.size() > keep) bench.pixels.resize(keep);
    auto image5 = make_frame(240, 240, 5);
    bench.queue_frame(image5, 240, 240, 0x0607);
    check(bench.drain(), "frame 5 finished");
    check(bench.read(0x024) == 1u, "FORMAT_ERRORS after a wrong end of line");
    check(bench.read(0x018) == 3u, "DROPPED_FRAMES after early start and wrong end of line");
    check(bench.read(0x014) == 6u, "FRAME_COUNT counts every start");
    records = split_records(bench.words);
    check(records.size() == 6, "records for frame 5 only");
    check_records(records, 4, chained(score_pyramid(image5, 240, 240, threshold, 655, 0x01), true), 5, 2, 0x0607,
                  "frame 5 after a commit");

    std::printf("frame 6: result space too small for the map record\n");
    bench.top().res_space = 14;
    auto image6 = make_frame(240, 240, 6);
    bench.queue_frame(image6, 240, 240, 0x0708);
    check(bench.drain(), "frame 6 finished");
    check(bench.read(0x01C) == 2u, "DROPPED_RECORDS counts the map and the frame record");
    chained(score_pyramid(image6, 240, 240, threshold, 655, 0x01), false);
    bench.top().res_space = 19;
    auto image7 = make_frame(240, 240, 7);
    bench.queue_frame(image7, 240, 240, 0x0809);
    check(bench.drain(), "frame 7 finished");
    check(bench.read(0x01C) == 3u, "DROPPED_RECORDS counts the map record");
    records = split_records(bench.words);
    check(records.size() == 7, "frame 7 sends its frame record only");
    // Dropped records do not restart the chain, so frame 7 counts on from frame 6
    Pyramid ref7 = chained(score_pyramid(image7, 240, 240, threshold, 655, 0x01), false);
    if (records.size() == 7) {
        const Reference& scale7 = ref7.scale[0];
        check(records[6].size() == 16 && (records[6][2].data & 0xFF) == 0x01,
              "frame record flags the dropped map and no restart");
        check(records[6].size() == 16 && records[6][4].data == ((scale7.percentile << 24) | scale7.scored) &&
                  records[6][5].data == ((scale7.percentile2 << 24) | scale7.masked),
              "frame 7 percentiles");
    }
    std::printf("frames 8 and 9: all five scales, back to back at 240x240, barrier length\n");
    bench.top().res_space = 4000;
    check(bench.write(0x02C, 0x1F) && bench.write(0x00C, 1), "SCALE_ENABLE all five scales and commit");
    auto image8 = make_frame(240, 240, 8);
    auto image9 = make_frame(240, 240, 9);
    bench.queue_frame(image8, 240, 240, 0x0A0B);
    bench.queue_frame(image9, 240, 240, 0x0B0C);
    bench.end_cycle = 0;
    bench.probe_states = 0;
    check(bench.drain(), "frame 9 finished");
    check(bench.probe_states == 0x3F, "probe selection 0 shows every frame control state");
    std::printf("  barrier %llu cycles from the last pixel to the next start of frame\n",
                (unsigned long long)bench.barrier_cycles);
    check(bench.barrier_cycles > 5000 && bench.barrier_cycles < 6000, "barrier length at 240x240");
    records = split_records(bench.words);
    check(records.size() == 19, "records for frames 8 and 9");
    check_records(records, 7, chained(score_pyramid(image8, 240, 240, threshold, 655, 0x1F), true), 8, 3, 0x0A0B,
                  "frame 8");
    check_records(records, 13, chained(score_pyramid(image9, 240, 240, threshold, 655, 0x1F), false), 9, 3, 0x0B0C,
                  "frame 9 of the same chain");

    std::printf("frame 10: asymmetric decimator taps, shift 0 and saturation\n");
    const Taps stages[4] = {{0x010D'C807, 0x00FA'0903, 11}, {0xFFFF'FFFF, 0xFFFF'FFFF, 15},
                            {0x0400'0000, 0x0000'0100, 0}, {0x0000'0001, 0x0100'0000, 1}};
    bool taps_ok = true;
    for (unsigned k = 0; k < 4; k++)
        taps_ok = bench.write(uint16_t(0x080 + 8 * k), stages[k].h) &&
                  bench.write(uint16_t(0x084 + 8 * k), stages[k].v) && taps_ok;
    taps_ok = bench.write(0x0A0, 0x10F0 | 11u) && taps_ok;
    check(taps_ok && bench.read(0x080) == stages[0].h && bench.read(0x09C) == stages[3].v && bench.read(0x0A0) == 0x10FBu,
          "DECIM_H, DECIM_V and DECIM_SHIFT written and read back");
    check(bench.write(0x00C, 1), "commit of the decimator settings");
    auto image_taps = make_frame(240, 240, 10);
    bench.queue_frame(image_taps, 240, 240, 0x0C0D);
    check(bench.drain(), "frame 10 finished");
    records = split_records(bench.words);
    check(records.size() == 25, "records for frame 10");
    check_records(records, 19, chained(score_pyramid(image_taps, 240, 240, threshold, 655, 0x1F, stages), true), 10, 4,
                  0x0C0D, "frame 10");
    taps_ok = true;
    for (unsigned k = 0; k < 4; k++)
        taps_ok = bench.write(uint16_t(0x080 + 8 * k), 0x01030301) && bench.write(uint16_t(0x084 + 8 * k), 0x01030301) &&
                  taps_ok;
    check(taps_ok && bench.write(0x0A0, 0x4444) && bench.write(0x00C, 1), "default decimator settings committed");

    std::printf("frame 11: bottom rows that only the row clamp of stage 0 carries into scale 1\n");
    auto image_rows = make_bottom_rows(240, 240);
    bench.queue_frame(image_rows, 240, 240, 0x0D0E);
    check(bench.drain(), "frame 11 finished");
    records = split_records(bench.words);
    check(records.size() == 31, "records for frame 11");
    Pyramid ref_rows = chained(score_pyramid(image_rows, 240, 240, threshold, 655, 0x1F), true);
    check(ref_rows.scale[1].percentile > 0, "reference scores the bottom rows of scale 1");
    check_records(records, 25, ref_rows, 11, 5, 0x0D0E, "frame 11");

    std::printf("abort outside a frame, start of frame with end of line\n");
    uint32_t frames_before = bench.read(0x014), dropped_before = bench.read(0x018);
    uint32_t errors_before = bench.read(0x024);
    size_t records_before = split_records(bench.words).size();
    bench.pixels.push_back(Pixel{0, false, false, true, 0});
    check(bench.drain(), "abort outside a frame taken");
    check(bench.read(0x018) == dropped_before && bench.read(0x014) == frames_before, "abort outside a frame ignored");
    bench.pixels.push_back(Pixel{5, true, true, false, 0});
    check(bench.drain(), "one-pixel frame taken");
    check(bench.read(0x014) == frames_before + 1, "one-pixel frame counted as started");
    check(bench.read(0x024) == errors_before + 1 && bench.read(0x018) == dropped_before + 1,
          "one-pixel frame is a format error and a dropped frame");
    check(split_records(bench.words).size() == records_before, "no records for discarded frames");

    std::printf("table read while the copy runs after a commit\n");
    check(bench.write(0x028, (240u << 16) | 240u) && bench.write(0x100, 77u) && bench.write(0x00C, 1),
          "FORMAT 240x240, CONTRAST_ADDR 77, commit");
    uint32_t generation = (bench.read(0x010) & 0xFF) + 1;
    uint32_t frame_number = bench.read(0x014);
    auto image12 = make_frame(240, 240, 12);
    bench.queue_frame(image12, 240, 240, 0x0E0F);
    bench.starts = 0;
    for (int i = 0; i < 10000 && bench.starts == 0; i++) bench.step();
    check(bench.read(0x00C) == 1u, "COMMIT pending while the copy runs");
    uint64_t read_start = bench.cycles();
    check(bench.read(0x104) == contrast(1, 77), "table read waits for the copy and returns the entry");
    std::printf("  table read took %llu cycles\n", (unsigned long long)(bench.cycles() - read_start));
    check(bench.cycles() - read_start > 100, "table read held in wait states");
    check(bench.drain(), "frame after the commit finished");
    records = split_records(bench.words);
    check(records.size() == records_before + 6, "records for the frame after the commit");
    check_records(records, records_before, chained(score_pyramid(image12, 240, 240, threshold, 655, 0x1F), true),
                  frame_number, uint8_t(generation), 0x0E0F, "frame after the commit");

    std::printf("CONTROL enable cleared in a frame: the frame is discarded, every pixel dropped\n");
    frame_number = bench.read(0x014);
    generation = bench.read(0x010) & 0xFF;
    uint32_t dropped_frames = bench.read(0x018), dropped_pixels = bench.read(0x020);
    records_before = split_records(bench.words).size();
    auto image13 = make_frame(240, 240, 13);
    auto image14 = make_frame(240, 240, 14);
    bench.queue_frame(image13, 240, 240, 0x1011);
    bench.queue_frame(image14, 240, 240, 0x1112);
    bench.run(1000);
    bench.hold = true;
    bench.run(4);
    size_t left = bench.pixels.size();
    low_before = bench.ready_low_cycles;
    check(bench.write(0x008, 0), "CONTROL disable");
    bench.run(2);
    check((bench.read(0x010) & 0x100) == 0 && bench.read(0x018) == dropped_frames + 1,
          "frame discarded as soon as enable is cleared");
    bench.hold = false;
    check(bench.drain(), "pixels drained while disabled");
    check(bench.ready_low_cycles == low_before, "pix_ready high while disabled");
    check(bench.read(0x018) == dropped_frames + 1, "DROPPED_FRAMES counts the frame cut by the disable");
    check(bench.read(0x020) == dropped_pixels + left, "DROPPED_PIXELS counts every pixel while disabled");
    check(bench.read(0x014) == frame_number + 1, "only the cut frame started");
    check(split_records(bench.words).size() == records_before, "no records for the cut frame");
    check(bench.write(0x008, 1), "CONTROL enable");
    bench.queue_frame(image14, 240, 240, 0x1213);
    check(bench.drain(), "next frame taken after enable");
    records = split_records(bench.words);
    check(records.size() == records_before + 6, "records for the frame after enable");
    check_records(records, records_before, chained(score_pyramid(image14, 240, 240, threshold, 655, 0x1F), true),
                  frame_number + 1, uint8_t(generation), 0x1213, "frame after enable");

    std::printf("persistence: threshold 0, weighted scores, three frames of one chain, then the restart bit\n");
    const unsigned weights[5] = {3, 5, 7, 11, 13};
    bool setup_ok = bench.write(0x03C, 0) && bench.write(0x038, 30000);
    for (unsigned s = 0; s < 5; s++) setup_ok = bench.write(uint16_t(0x060 + 4 * s), weights[s]) && setup_ok;
    check(setup_ok && bench.write(0x00C, 1), "PERSIST_THRESHOLD 0, PERCENTILE2 30000, WEIGHT and commit");
    check(bench.read(0x03C) == 0u && bench.read(0x038) == 30000u, "PERSIST_THRESHOLD and PERCENTILE2 read back");
    persist = 0;
    frame_number = bench.read(0x014);
    generation = (bench.read(0x010) & 0xFF) + 1;
    records_before = split_records(bench.words).size();
    std::vector<std::vector<uint16_t>> chain_images;
    for (unsigned i = 0; i < 4; i++) chain_images.push_back(make_frame(240, 240, 20 + i));
    for (unsigned i = 0; i < 4; i++) bench.queue_frame(chain_images[i], 240, 240, uint16_t(0x2000 + i), 0, i == 3);
    check(bench.drain(), "four frames finished");
    records = split_records(bench.words);
    check(records.size() == records_before + 24, "records for the four frames");
    for (unsigned i = 0; i < 4; i++) {
        Pyramid ref = score_pyramid(chain_images[i], 240, 240, threshold, 655, 0x1F, nullptr, 30000);
        for (unsigned s = 0; s < 5; s++) ref.weight[s] = weights[s];
        ref = chained(ref, i == 0 || i == 3);
        if (i == 2)
            check(std::all_of(ref.scale[4].count.begin(), ref.scale[4].count.end(), [](uint8_t c) { return c == 3; }) &&
                      ref.scale[4].map[0] == 0 && ref.scale[4].map[15] == 0,
                  "reference counts 3 in every block of scale 4, unreached rows included");
        check_records(records, records_before + 6 * i, ref, frame_number + i, uint8_t(generation), uint16_t(0x2000 + i),
                      "chain frame " + std::to_string(i) + (i == 3 ? " with the restart bit" : ""));
    }

    std::printf("persistence: threshold 16, a start dropped while disabled restarts the chain\n");
    setup_ok = bench.write(0x03C, 16) && bench.write(0x038, 6554);
    for (unsigned s = 0; s < 5; s++) setup_ok = bench.write(uint16_t(0x060 + 4 * s), 1) && setup_ok;
    check(setup_ok && bench.write(0x00C, 1), "PERSIST_THRESHOLD 16, default PERCENTILE2 and WEIGHT, commit");
    persist = 16;
    frame_number = bench.read(0x014);
    generation = (bench.read(0x010) & 0xFF) + 1;
    records_before = split_records(bench.words).size();
    auto image_same = make_frame(240, 240, 30);
    bench.queue_frame(image_same, 240, 240, 0x3000);
    bench.queue_frame(image_same, 240, 240, 0x3001);
    check(bench.drain(), "two frames of one chain finished");
    check(bench.write(0x008, 0), "CONTROL disable between frames");
    dropped_frames = bench.read(0x018);
    bench.queue_frame(image_same, 240, 240, 0x3002);
    check(bench.drain(), "frame dropped whole while disabled");
    check(bench.read(0x018) == dropped_frames && bench.read(0x014) == frame_number + 2,
          "the dropped frame neither started nor counted as discarded");
    check(bench.write(0x008, 1), "CONTROL enable");
    bench.queue_frame(image_same, 240, 240, 0x3003);
    check(bench.drain(), "frame after the dropped start finished");
    records = split_records(bench.words);
    check(records.size() == records_before + 18, "records for the three scored frames");
    Pyramid ref_same = score_pyramid(image_same, 240, 240, threshold, 655, 0x1F);
    check_records(records, records_before, chained(ref_same, true), frame_number, uint8_t(generation), 0x3000,
                  "first frame at threshold 16");
    Pyramid ref_second = chained(ref_same, false);
    unsigned twos = 0, zeros = 0;
    for (unsigned s = 0; s < 5; s++)
        for (uint8_t c : ref_second.scale[s].count) {
            twos += c == 2;
            zeros += c == 0;
        }
    check(twos > 0 && zeros > 0, "reference has blocks on both sides of the threshold");
    check_records(records, records_before + 6, ref_second, frame_number + 1, uint8_t(generation), 0x3001,
                  "second frame counts on");
    check_records(records, records_before + 12, chained(ref_same, true), frame_number + 2, uint8_t(generation), 0x3003,
                  "frame after a dropped start restarts");

    if (argc > 1 && std::string(argv[1]) == "full") {
        std::printf("persistence: threshold 0, 256 frames of one chain saturate every count at 255\n");
        check(bench.write(0x03C, 0) && bench.write(0x00C, 1), "PERSIST_THRESHOLD 0 and commit");
        persist = 0;
        frame_number = bench.read(0x014);
        generation = (bench.read(0x010) & 0xFF) + 1;
        records_before = split_records(bench.words).size();
        auto image_long = make_frame(240, 240, 40);
        const Pyramid ref_long = score_pyramid(image_long, 240, 240, threshold, 655, 0x1F);
        for (unsigned i = 0; i < 256; i++) bench.queue_frame(image_long, 240, 240, uint16_t(0x4000 + i));
        check(bench.drain(20000000), "256 frames finished");
        records = split_records(bench.words);
        check(records.size() == records_before + 6 * 256, "records for the 256 frames");
        for (unsigned i = 0; i < 256; i++) {
            Pyramid ref = chained(ref_long, i == 0);
            if (i == 254 || i == 255)
                check(std::all_of(ref.scale[0].count.begin(), ref.scale[0].count.end(), [](uint8_t c) { return c == 255; }),
                      "reference count saturated at 255");
            if (i < 3 || i > 252)
                check_records(records, records_before + 6 * i, ref, frame_number + i, uint8_t(generation),
                              uint16_t(0x4000 + i), "long chain frame " + std::to_string(i));
        }

        std::printf("table of 7 in both banks, then a new reset\n");
        check(bench.write(0x100, 7u << 12), "CONTRAST_ADDR all scales");
        bool table_ok = true;
        for (unsigned i = 0; i < 4096; i++) table_ok = bench.write(0x104, 7) && table_ok;
        check(table_ok && bench.write(0x00C, 1), "table of 7 written and committed");
        bench.queue_frame(make_frame(240, 240, 15), 240, 240, 0x1314);
        check(bench.drain(), "frame with the table of 7 finished");
        for (int i = 0; i < 100 && bench.read(0x00C) != 0u; i++) bench.run(100);
        check(bench.write(0x100, 500u) && bench.read(0x104) == 7u && bench.write(0x100, (3u << 10) | 500u) &&
                  bench.read(0x104) == 7u, "table copy put 7 into the other bank of steps 1 and 4");

        std::printf("frame 0 after the reset: 1920x1080 with no register access\n");
        bench.reset();
        records_before = split_records(bench.words).size();
        auto image10 = make_frame(1920, 1080, 10);
        bench.queue_frame(image10, 1920, 1080, 0x0C0D);
        bench.queue_frame(image10, 1920, 1080, 0x0D0E, 1);
        bench.pixels.resize(bench.pixels.size() - 1919);
        bench.end_cycle = 0;
        bench.barrier_cycles = 0;
        uint64_t begin = bench.cycles();
        while (bench.barrier_cycles == 0 && bench.cycles() - begin < 3000000) bench.run(1000);
        std::printf("  fill %llu cycles, barrier %llu cycles from the last pixel to the next start of frame\n",
                    (unsigned long long)bench.fill_cycles, (unsigned long long)bench.barrier_cycles);
        check(bench.fill_cycles == 8450, "fill after the second reset");
        records = split_records(bench.words);
        check(records.size() == records_before + 6, "records for the 1920x1080 frame");
        persist = 32;
        check_records(records, records_before, chained(score_pyramid(image10, 1920, 1080, 48, 655, 0x1F), true), 0, 0,
                      0x0C0D,
                      "1920x1080 frame on the reset table bank");
        bench.pixels.push_back(Pixel{0, false, false, true, 0});
        check(bench.drain(), "frame 1 aborted after its first pixel");
    }

    check(bench.ready_low_cycles > 0, "pix_ready held low at a start of frame");
    check(!bench.reset_ready_seen, "pix_ready never high in reset");

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
