// Block testbench harness
#pragma once

#include <cstdint>
#include <array>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bvm/block.h"
#include "bvm/generate.h"

class Vbvm_block;
class VerilatedContext;

// Scales built into bvm_block (its SCALES_BUILT parameter), as a SCALE_ENABLE mask
constexpr uint8_t kScalesBuilt = 0x1F;
constexpr unsigned kScalesBuiltCount = 5;

struct ResultPolicy {
    unsigned space_low = 520;
    unsigned space_high = 8191;
    bool ready = true;
};

struct PixelOp {
    uint16_t code = 0;
    bool sof = false;
    bool eol = false;
    bool abort = false;
    uint16_t tag = 0;
    bool restart = false;
    bool has_policy = false;
    ResultPolicy policy;
};

struct ExpectedRecord {
    bvm::Record record;
    std::shared_ptr<bvm::Image> frame;
};

struct ApbResult {
    uint32_t data = 0;
    bool error = false;
};

class Bench {
public:
    Bench(const std::string& view, uint64_t seed, std::FILE* transcript);
    ~Bench();

    // Stimulus
    void queue_frame(const bvm::Image& frame, uint16_t tag, const ResultPolicy* policy = nullptr, bool restart = false);
    void queue_partial(const bvm::Image& frame, unsigned pixels, uint16_t tag, bool restart = false);
    void queue_op(const PixelOp& op) { pixels_.push_back(op); }
    void set_gap(double probability) { gap_probability_ = probability; }
    void set_ready_gap(double probability) { ready_gap_probability_ = probability; }
    void hold_pixels(bool hold) { hold_pixels_ = hold; }

    ApbResult write(uint16_t addr, uint32_t data);
    ApbResult read(uint16_t addr, uint32_t compare_mask = 0xFFFFFFFF);
    void idle_apb(unsigned cycles);

    void configure(const bvm::Params& params, bool tables = true);
    void wait_commit_done();
    void reset_block(unsigned cycles, bool wait_fill = true, const std::function<void()>& first_access = {});
    void wait_table_fill();
    uint32_t status_mask() const;

    // Progress
    void step();
    bool run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what);
    bool wait_accepted(uint64_t count, const std::string& what);
    bool wait_idle(uint64_t timeout = 400000);
    void check_registers(bool counters = true);
    void check_expectations(const bvm::CaseSpec& spec, unsigned frames);

    // Results
    void error(const std::string& text);
    int errors() const { return errors_; }
    uint64_t cycle() const { return cycle_; }
    uint64_t accepted() const { return accepted_; }
    uint64_t queued_total() const { return accepted_ + pixels_.size() + (presenting_ ? 1 : 0); }
    uint64_t last_sof_cycle() const { return last_sof_cycle_; }
    uint64_t table_writes() const { return table_writes_; }
    uint64_t cycles_since_reset() const { return cycles_since_reset_; }
    bvm::Block& model() { return model_; }
    const std::vector<bvm::Record>& received() const { return received_; }
    void note(const std::string& text);

    // Chain restart that the testbench expects of each frame number, from its own stimulus
    bool restart_known(uint32_t frame_number) const { return chain_.restart_of.count(frame_number) != 0; }
    bool expected_restart(uint32_t frame_number) const;
    uint32_t starts_taken() const { return chain_.taken; }
    const bvm::Record* map_of(uint32_t frame_number, unsigned scale) const;
    const bvm::Record* frame_of(uint32_t frame_number) const;
    const bvm::Params* generation_params(uint8_t generation) const;

private:
    void sample_and_update();
    void enter_reset();
    void drive();
    void finish_record();
    void compare_record(const ExpectedRecord& expected, const bvm::Record& got);
    void check_generation(const bvm::Record& got, const ExpectedRecord& expected);
    void check_record_rules(const bvm::Record& got);
    void check_count_rule(const bvm::Record& got, const bvm::Params& params, bool restarted);
    void check_score_rule(const bvm::Record& got, const bvm::Params& params);
    void chain_pixel(const PixelOp& op);
    void chain_register_write(uint16_t addr, uint32_t data);
    void chain_discard();

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_block> dut_;
    std::string view_;
    bvm::Random random_;
    std::FILE* transcript_;
    bvm::Block model_;

    uint64_t cycle_ = 0;
    int errors_ = 0;
    int reported_ = 0;

    // Reset
    bool rst_ = true;
    bool seen_reset_ = false;
    uint64_t cycles_since_reset_ = 0;
    bool fill_was_running_ = false;

    // Pixel port
    std::deque<PixelOp> pixels_;
    bool presenting_ = false;
    PixelOp current_;
    double gap_probability_ = 0.1;
    bool hold_pixels_ = false;
    uint64_t accepted_ = 0;
    uint64_t last_sof_cycle_ = 0;
    bool barrier_left_ = false;

    // Register port
    enum class ApbState { idle, setup, access };
    ApbState apb_state_ = ApbState::idle;
    bool apb_request_ = false;
    bool apb_write_ = false;
    uint16_t apb_addr_ = 0;
    uint32_t apb_data_ = 0;
    uint32_t apb_mask_ = 0;
    bool apb_done_ = false;
    ApbResult apb_result_;
    uint64_t last_commit_cycle_ = 0;
    bool commit_seen_ = false;
    uint64_t table_writes_ = 0;

    // Result port
    ResultPolicy policy_;
    double ready_gap_probability_ = 0.3;
    bool in_record_ = false;
    std::vector<uint32_t> words_;
    std::deque<ExpectedRecord> expected_;
    std::vector<bvm::Record> received_;
    std::map<uint8_t, bvm::Params> generations_;
    uint8_t model_generation_ = 0;

    // Frame and chain state as the testbench's own stimulus gives it
    struct Chain {
        bool enable = true;
        bool armed = false;
        uint64_t applied_cycle = 0;
        bool applied = false;
        unsigned shadow_width = bvm::kMaxWidth, shadow_height = bvm::kMaxHeight;
        unsigned width = bvm::kMaxWidth, height = bvm::kMaxHeight;
        bool pending = true;
        bool in_frame = false;
        unsigned x = 0, y = 0;
        uint32_t taken = 0;
        std::map<uint32_t, bool> restart_of;
        std::map<uint32_t, uint32_t> previous_scored;
        bool any_scored = false;
        uint32_t last_scored = 0;
    };
    Chain chain_;
    // Index in received_ of the last map record of each scale since reset, past the end when none
    std::array<size_t, bvm::kScales> last_map_{};
    size_t records_at_reset_ = 0;
};
