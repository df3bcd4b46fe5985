// Block transaction model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "bvm/algorithm.h"
#include "bvm/image.h"
#include "bvm/params.h"
#include "bvm/record.h"
#include "bvm/regs.h"

namespace bvm {

// Read cycles of the table copy after a commit swap, one entry a cycle
constexpr uint32_t kTableCopyCycles = 1024;

// Keep a commit pending for 1,026 clock() cycles from the start of frame that applies it. The block
// decides an access in its setup cycle and writes the last copied entry in swap + 1025, while the model
// takes the start of frame one cycle after the swap and an access when it completes, one cycle after setup.
constexpr uint32_t kCopyPendingCycles = kTableCopyCycles + 2;

// Cycles of the contrast table fill after reset, set by the step-4 divider
constexpr uint32_t kTableFillCycles = 8450;

struct RegWrite {
    uint16_t addr = 0;
    uint32_t data = 0;
};

struct RegRead {
    uint32_t data = 0;
    bool error = false;
};

struct Counters {
    uint32_t frames_started = 0;
    uint32_t dropped_frames = 0;
    uint32_t dropped_records = 0;
    uint32_t dropped_pixels = 0;
    uint32_t format_errors = 0;
};

std::vector<RegWrite> param_writes(const Params& params, bool tables);

// The frames form one chain. restart holds the pixel port's restart bit of each frame, and
// left empty it is clear on every frame. The first frame restarts in any case, after the commit.
struct RunOptions {
    uint8_t scales_built = 0x01;
    bool compute_all = false;
    unsigned result_space = 0x1FFF;
    std::vector<bool> restart;
    std::vector<FrameScore>* scores = nullptr;
};

std::vector<Record> score_frames(const std::vector<Image>& frames, const Params& params,
                                 const RunOptions& options = RunOptions());

class Block {
public:
    explicit Block(uint8_t scales_built = 0x01);

    void reset();

    bool reg_write(uint16_t addr, uint32_t data);
    RegRead reg_read(uint16_t addr);

    void pixel(uint16_t code, bool sof, bool eol, bool abort, uint16_t tag, bool restart = false);
    void start_refused();
    void set_result_port(unsigned space, bool ready);
    void clock(uint64_t cycles = 1);

    std::vector<Record> take_records();

    void set_compute_all(bool all) { compute_all_ = all; }
    uint8_t scales_built() const { return scales_built_; }
    const Params& active() const { return active_; }
    const Params& shadow() const { return shadow_; }
    uint8_t generation() const { return generation_; }
    bool in_frame() const { return in_frame_; }
    bool commit_armed() const { return armed_; }
    bool commit_pending() const { return armed_ || copy_left_ > 0; }
    uint32_t copy_cycles_left() const { return copy_left_; }
    bool table_fill_running() const { return fill_left_ > 0; }
    uint32_t fill_cycles_left() const { return fill_left_; }
    bool enabled() const { return control_ & 1; }
    bool restart_pending() const { return restart_pending_; }
    bool frame_restarted() const { return identity_.restart; }
    const std::vector<uint8_t>& persistence(int s) const { return counts_[s]; }
    const Counters& counters() const { return counters_; }
    unsigned column() const { return x_; }
    unsigned row() const { return y_; }
    uint64_t frames_finished() const { return frames_finished_; }
    const FrameScore& last_score() const { return last_score_; }
    const Image& last_frame() const { return frame_; }

private:
    void start_frame(uint16_t tag, bool restart);
    void apply_commit(uint32_t pending_cycles);
    void discard_frame();
    void finish_frame();
    bool write_shadow(uint16_t addr, uint32_t data);
    RegRead read_shadow(uint16_t addr) const;

    struct ContrastAddress {
        unsigned scale = 0;
        unsigned step = 0;
        unsigned entry = 0;
    };
    ContrastAddress contrast_address() const;
    void advance_contrast_address();

    uint8_t scales_built_;
    bool compute_all_ = false;
    FrameScorer scorer_;

    Params active_;
    Params shadow_;
    uint8_t generation_ = 0;
    bool armed_ = false;
    uint32_t copy_left_ = 0;
    uint32_t fill_left_ = 0;
    uint32_t control_ = 1;
    uint32_t probe_select_ = 0;
    uint32_t contrast_addr_ = 0;
    bool refused_start_ = false;
    bool restart_pending_ = true;
    Counters counters_;

    bool in_frame_ = false;
    unsigned x_ = 0;
    unsigned y_ = 0;
    FrameIdentity identity_;
    Params frame_params_;
    Image frame_;
    FrameScore last_score_;
    uint64_t frames_finished_ = 0;
    std::array<std::vector<uint8_t>, kScales> counts_;

    unsigned result_space_ = 0x1FFF;
    bool result_ready_ = true;
    std::vector<Record> records_;
};

}  // namespace bvm
