// Top-level testbench harness
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "bt1120_rx.h"
#include "bvm/block.h"
#include "bvm/generate.h"
#include "ft600_host.h"
#include "sdram.h"
#include "windows.h"

class Vbvm_fpga;
class VerilatedContext;

namespace top {

enum ClockId { kRef, kVideo, kSdram, kCore, kUsb, kClockCount };

constexpr uint16_t kFpgaId = 0x8000;
constexpr uint16_t kMode = 0x8004;
constexpr uint16_t kSoftReset = 0x8008;
constexpr uint16_t kVideoFormat = 0x800C;
constexpr uint16_t kVideoTiming = 0x8010;
constexpr uint16_t kVideoRate = 0x8014;
constexpr uint16_t kVideoStatus = 0x8018;
constexpr uint16_t kVideoAborts = 0x801C;
constexpr uint16_t kFramesCaptured = 0x8020;
constexpr uint16_t kFramesStored = 0x8024;
constexpr uint16_t kFramesRead = 0x8028;
constexpr uint16_t kStoreStatus = 0x802C;
constexpr uint16_t kDomainStatus = 0x8030;
constexpr uint16_t kHoldRequest = 0x8034;
constexpr uint16_t kHoldStatus = 0x8038;
constexpr uint16_t kHoldCrc = 0x80E0;
constexpr uint16_t kHoldInfo = 0x80E4;
constexpr uint16_t kProtocolVersion = 0x803C;
constexpr uint16_t kResetCounts = 0x80E8;

constexpr uint32_t kFpgaIdValue = 0x42564D46;
constexpr uint32_t kProtocolVersionValue = 2;
constexpr unsigned kResetVideo = 1, kResetSdram = 2, kResetCore = 4;
constexpr uint8_t kStatusOk = 0, kStatusSlaveError = 1, kStatusInReset = 2;

constexpr uint8_t kStatusAckRefused = 11;

// Not a status of the bridge: the response failed its check word or was refused with status 10
constexpr uint8_t kStatusLost = 0xFF;

// Ring slots 20 to 23, of which three form the ring and the fourth is held or spare
constexpr uint8_t kRingBase = 20;
constexpr uint8_t kRingArea = 4;

// CLIP_READ statuses
constexpr uint8_t kReadGranted = 0, kReadRangeBeyond = 8, kReadNotHeld = 9;

struct Geometry {
    unsigned width = 240;
    unsigned height = 240;
    unsigned line_total = 276;
    unsigned frame_lines = 252;
    unsigned vblank_top = 6;

    double frame_ps() const { return 1e12 / 148.5e6 * line_total * frame_lines; }
};

// A 32-bit value as eight hex digits
std::string hex_word(uint32_t value);

// 1920 x 1080 in 2200 x 1125
inline Geometry full_size()
{
    Geometry g;
    g.width = 1920;
    g.height = 1080;
    g.line_total = 2200;
    g.frame_lines = 1125;
    g.vblank_top = 41;
    return g;
}

struct Options {
    uint64_t seed = 1;
    std::string plant;
    std::string coverage_file;
    bool quiet = false;
    bool load_tables = false;
    std::string pipe_in;
    std::string pipe_out;
    uint64_t usb_cycle_limit = 0;
    int block_read_fault_slot = -1;
    double poll_us = 20000;
    std::string records_out;
};

// Thrown when a case cannot go on
class CaseStop : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

struct RegResult {
    uint8_t status = 0;
    uint32_t data = 0;
};

struct Expected {
    bvm::Record record;
    uint64_t epoch = 0;
    size_t index = 0;
    uint64_t core_cycle = 0;
    std::shared_ptr<bvm::Image> frame;
    int start = -1;
    uint8_t threshold = 0;
};

// A frame start at the block port, with the chain restart that the testbench derives for it
struct FrameStart {
    int source = -1;
    uint16_t tag = 0;
    uint64_t cycle = 0;
    uint64_t epoch = 0;
    uint64_t sdram_resets = 0;
    bool taken = false;
    int bridge = -1;
    int block = -1;
    int restart = -1;
    unsigned chain = 0;
    std::string bridge_rule;
    std::string block_rule;

    // Hold number derived for the grant (-1 undecided), the frame-number run it belongs to, and the
    // core cycle by which the reader cannot yet have read the frame whole
    int hold = 0;
    unsigned numbering = 0;
    uint64_t read_low = 0;
    bool read_settled = false;

    // A planted block-read fault that the frame met at the block
    uint32_t fault_word = 0;
    uint32_t fault_flip = 0;
};

// The slot manager's side of the hold, as the testbench derives it from its own writes, the frames it
// sent and the frame-store rules
struct HoldSide {
    unsigned level = 0;
    bool delivered = true;
    unsigned served = 0;
    bool armed = false;
    bool in_flight = false;
    bool held = false;
    bool readback = false;
    unsigned out = 3;
    int start = -1;

    // The marked grant in flight met an entry into the memory test mode, so its end releases the slot
    bool releasing = false;
};

// The core side: HOLD_INFO and HOLD_CRC
struct HoldCore {
    bool valid = false;
    int start = -1;
    unsigned number = 0;
    int crc_start = -1;
};

// A derived state that begins somewhere between two core cycles
template <typename State>
struct HoldStep {
    State state;
    uint64_t low = 0;
    uint64_t high = 0;
    std::string what;
};

// One number served by the manager, with the outcome that the testbench derives for it
struct Hold {
    unsigned number = 0;
    int start = -1;
    int source = -1;
    unsigned slot = 0;
    bool held = false;
    bool released = false;
    bool lost = false;
    bool scored = false;
    bool not_held = false;
    std::shared_ptr<bvm::Image> frame;
};

// Outcome of a hold as the host sees it
enum class Verdict { kAgree, kInputMismatch, kArithmeticMismatch, kNotScored, kLost };
const char* verdict_name(Verdict verdict);

struct Processed {
    int source = -1;
    uint16_t tag = 0;
    uint64_t sof_cycle = 0;
    uint64_t last_cycle = 0;
};

// CKE at the SDRAM pins around one SDRAM-domain reset, in simulated time (-1 where not yet seen)
struct CkeWake {
    double assert_ps = -1;
    bool in_self_refresh = false;
    double release_ps = -1;
    double rise_ps = -1;
    double precharge_ps = -1;
};

struct Counts {
    uint32_t aborts = 0;
    uint32_t captured = 0;
    uint32_t stored = 0;
    uint32_t read = 0;
};

class Bench {
public:
    explicit Bench(const Options& options);
    ~Bench();

    // Simulation time
    double now_ps() const { return now_; }
    uint64_t core_cycle() const { return cycles_[kCore]; }
    uint64_t cycles(ClockId clock) const { return cycles_[clock]; }
    void step();
    void set_period(ClockId clock, double ps) { clocks_[clock].half_ps = ps / 2; }
    void run_for(double ps);
    void run_until(const std::function<bool()>& done, double timeout_ps, const std::string& what);
    void after(double ps, std::function<void()> action);
    void at_line(int frame, int row, std::function<void()> action);

    // Board
    void power_up();
    void bring_up(const Geometry& geometry);
    void set_pll_video_lock(bool lock) { pll_video_lock_ = lock; }
    void set_btn(bool pressed);
    void stop_usb_link();
    void start_usb_link();
    void stop_ft600_clock();
    void pause_ft600_clock(unsigned cycles);
    void stop_usb_pll();
    void set_pll_usb_lock(bool lock);
    bool usb_link_up() const { return !link_down_; }
    unsigned resync(const std::string& after, int lost = -1, uint16_t probe_address = kFpgaId);
    void open_link(const std::string& after);
    uint64_t link_resets() const { return link_resets_; }
    void configure_host(const bvm_tb::Ft600Config& config);
    Vbvm_fpga* design() const { return top_.get(); }
    bvm::Bt1120Rx& receiver() { return receiver_; }
    bfm::SdramModel& sdram() { return sdram_; }
    bvm_tb::Ft600Host& host() { return host_; }
    VerilatedContext* context() const { return context_.get(); }

    // Watch public signals just before every clk_core edge
    void on_core_edge(std::function<void()> watcher) { core_watcher_ = std::move(watcher); }

    // Change the SDRAM pins that the model samples at every clk_sdram edge, and the video words after the receiver
    // drives them, to model sampling windows
    void on_sdram_edge(std::function<void(bfm::SdramPins&)> filter) { sdram_filter_ = std::move(filter); }
    void on_video_edge(std::function<void(uint16_t&, uint16_t&)> filter) { video_filter_ = std::move(filter); }

    // Run-time phases of clk_video and clk_sdram_pin, followed from the PLL dynamic phase ports at every clk_ref edge
    const PhaseTrack& video_phase() const { return video_phase_; }
    const PhaseTrack& sdram_phase() const { return sdram_phase_; }
    const Geometry& geometry() const { return geometry_; }
    void change_format(const Geometry& geometry);

    // Send the next frame of the receiver at another size, with no mode change
    void switch_feed(const Geometry& geometry);

    // Host register access, waiting for the response
    RegResult read(uint16_t addr);
    RegResult write(uint16_t addr, uint32_t data);
    RegResult read_expect(uint16_t addr, uint32_t want, const std::string& what);
    void write_ok(uint16_t addr, uint32_t data);
    int issue_read(uint16_t addr);
    int issue_write(uint16_t addr, uint32_t data);
    RegResult finish(int id);
    RegResult complete(int id);
    void program_block(const bvm::Params& params, bool tables);
    void commit_mid_frame();
    void wait_commit_idle();
    void soft_reset(unsigned mask, bool wait_done = true);
    void wait_domains(const std::string& after);
    void check_table_fill(const std::string& when);

    // Commands of another host, passed through the FT600 model and checked like the testbench's own
    int relay(const std::vector<uint16_t>& words);
    bool relayed_idle() const { return relayed_.empty() && held_relays_.empty(); }
    const std::vector<int>& clip_answers() const { return clip_answers_; }
    bool relayed_clip_open() const { return !relayed_.empty() && host_.response(relayed_.front()).op == 5; }

    // Faults and commands of the testbench itself while another host is served. The words of a hidden command's
    // response are not passed on, and relay_word() tells the listener whether the next word is another host's.
    int hidden_write(uint16_t addr, uint32_t data);
    bool hidden_idle() const { return hidden_.empty(); }
    bool relay_word();
    void cut_relays(const std::string& why);
    void glitch_ft600_clock(unsigned cycles);
    void tolerate_link_faults(bool on);
    void strip_acknowledgements(bool on) { strip_acks_ = on; }
    unsigned relays_cut() const { return relays_cut_; }
    unsigned relayed_result_reads() const { return relayed_result_reads_; }
    const std::vector<uint16_t>& matched_sequences() const { return matched_sequences_; }

    // Source frames whose every word carries {frame id, word address}
    void use_self_addressed(bool on) { self_addressed_ = on; }
    bool self_addressed() const { return self_addressed_; }

    // Flip bits of one word of a slot on the block reader's reads only
    void corrupt_block_read(unsigned slot, uint32_t word, uint32_t flip);
    uint64_t faulty_frames_seen() const { return faulty_frames_seen_; }

    // Result stream
    void set_polling(bool on) { polling_ = on; }
    void set_clip(bool on) { clip_ = on; }
    int queue_result_read(uint16_t words)
    {
        const int id = host_.result_read(words);
        result_reads_.push_back(id);
        return id;
    }
    void set_result_words(unsigned low, unsigned high) { result_low_ = low; result_high_ = high; }

    // Poll at a fixed interval instead of whenever the link is idle. With after_bursts, the first poll after a
    // record burst is issued just after the burst's first record has ended on the result port.
    void set_poll_interval(double ps, uint16_t words = 0xFFFF, bool after_bursts = false);
    double poll_interval_ps() const { return poll_interval_ps_; }
    uint64_t polls() const { return polls_; }
    double largest_poll_gap_ps() const { return largest_poll_gap_ps_; }
    unsigned least_result_space() const { return least_result_space_; }

    // Records that the block drops for lack of room in the result FIFO leave the model's stream
    void allow_drops(bool on) { drops_allowed_ = on; }
    unsigned drops_seen() const { return drops_seen_; }
    unsigned flagged_frames() const { return flagged_frames_; }
    unsigned processed() const { return unsigned(processed_.size()); }
    const std::vector<Processed>& processed_frames() const { return processed_; }
    unsigned frame_records() const { return frame_records_; }
    const std::vector<bvm::RecordHeader>& matched_headers() const { return matched_headers_; }
    const std::vector<bvm::Record>& matched_records() const { return matched_records_; }
    const std::vector<int>& matched_starts() const { return matched_starts_; }
    void keep_full_size_sources(int frames) { full_size_kept_ = frames; }
    unsigned partly_received_words() const;
    unsigned link_losses() const { return link_losses_; }
    unsigned link_resends() const { return link_resends_; }
    unsigned link_records_lost() const { return link_records_lost_; }
    void wait_records(unsigned frame_records, const std::string& what);
    void drain(const std::string& what);

    // Pixel port view
    bool block_in_frame() const { return assembly_.open; }
    unsigned block_row() const { return assembly_.y; }
    uint16_t block_tag() const { return assembly_.tag; }
    uint64_t last_transfer_cycle() const { return last_transfer_cycle_; }
    uint64_t block_resets() const { return epoch_; }
    uint64_t frame_starts() const { return frame_starts_; }
    void wait_block_row(unsigned row, const std::string& what);

    // Disturbances that may break the every-third-frame rule
    void disturb(const std::string& why, int frame = -1);
    int next_stored_frame(int after_frames) const;

    // Chain restart derived at every frame start
    const std::vector<FrameStart>& starts() const { return starts_; }
    std::string describe_start(const FrameStart& start) const;
    std::string comparison_summary() const;
    unsigned restarts_checked(bool set) const { return set ? restarts_set_ : restarts_clear_; }
    unsigned map_records_checked() const { return map_records_checked_; }
    unsigned largest_count() const { return largest_count_; }

    // Frame store view
    int64_t source_start(int frame) const;
    int64_t source_end(int frame) const;
    int stored_source(unsigned slot) const;
    unsigned ring_choices_beside_reader() const { return ring_choices_beside_reader_; }
    bool writer_holds_slot() const { return manager_found_ && *manager_writer_busy_; }
    bool reader_holds_slot() const { return manager_found_ && *manager_reader_busy_; }

    // Held frames: every read of HOLD_STATUS, HOLD_INFO and HOLD_CRC, from any path, is checked in complete()
    const HoldSide& hold_side() const { return hold_side_; }
    uint8_t scales_built() const { return scales_built_; }
    const std::vector<Hold>& holds() const { return holds_; }
    int hold_of_start(int start) const;
    uint32_t expected_hold_status(const HoldSide& side, uint32_t& mask) const;
    int frame_number(int start) const;
    unsigned hold_checks() const { return hold_checks_; }
    int clip_read(uint16_t slot, uint32_t offset, uint32_t count);
    void clip_read_done(int id);
    bool record_pending(int start) const;
    const bvm::Params* generation(uint8_t number) const;
    std::shared_ptr<bvm::Image> source_image(int frame) const;
    static std::vector<uint32_t> packed_words(const bvm::Image& image);
    static uint32_t crc32(const std::vector<uint32_t>& words);

    // Checks
    void error(const std::string& text);
    void note(const std::string& text) const;
    int errors() const { return errors_; }
    Counts read_counts();
    void check_video(const Counts& before, int sticky, int aborts, const std::string& what);
    void check_registers();
    void check_end();
    unsigned cuts_seen() const { return cuts_seen_; }
    unsigned cut_at_reset() const { return cut_at_reset_; }
    uint64_t block_apb_in_reset() const { return apb_in_reset_; }
    const std::vector<uint64_t>& first_access_gaps() const { return first_access_gaps_; }
    uint64_t block_records_done() const { return records_done_; }
    uint64_t last_eof_cycle() const { return last_eof_cycle_; }
    uint64_t last_record_start_cycle() const { return last_sor_cycle_; }
    uint64_t frame_record_start_cycle() const { return frame_record_start_cycle_; }
    uint64_t frame_record_end_cycle() const { return frame_record_end_cycle_; }
    uint64_t record_delay() const { return record_delay_; }
    uint64_t last_select_cycle() const { return last_select_cycle_; }
    uint8_t last_generation() const { return last_generation_; }
    uint64_t last_reset_cycle() const { return last_reset_cycle_; }
    uint64_t last_reset_usb_cycle() const { return last_reset_usb_cycle_; }
    uint64_t last_release_cycle() const { return last_release_cycle_; }
    uint64_t refreshes_in_frames() const { return refreshes_in_frames_; }
    uint64_t sdram_restarts() const { return sdram_restarts_; }
    const std::vector<CkeWake>& cke_wakes() const { return cke_wakes_; }
    uint64_t ref_resets() const { return ref_resets_; }
    const Options& options() const { return options_; }
    void finish_coverage();

private:
    struct Clock {
        const char* name;
        double half_ps;
        double next_ps;
        bool level;
        bool running;
    };
    struct Timed {
        double at;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Timed& other) const { return at != other.at ? at > other.at : order > other.order; }
    };
    struct LineAction {
        int frame;
        int row;
        std::function<void()> action;
    };
    struct Assembly {
        bool open = false;
        unsigned x = 0;
        unsigned y = 0;
        unsigned width = 0;
        unsigned height = 0;
        uint16_t tag = 0;
        uint64_t sof_cycle = 0;
        bvm::Image image;
    };
    struct Access {
        bool write;
        uint16_t addr;
        uint32_t data;
        uint64_t epoch;
        uint32_t low;
        uint64_t cycle;
        uint64_t pixels;
        uint64_t starts;
    };
    struct Transfer {
        uint16_t code;
        bool sof, eol, abort;
        uint16_t tag;
        bool restart;
    };

    // A frame-store event, in the core cycles between which the slot manager takes it
    enum class StoreKind { kCut, kLeave, kEnter };
    struct StoreEvent {
        StoreKind kind;
        uint64_t low;
        uint64_t high;
        std::string what;
    };
    struct Window {
        uint64_t low;
        uint64_t high;
    };
    struct MapMemory {
        bool valid = false;
        uint64_t epoch = 0;
        uint32_t frame = 0;
        std::vector<uint8_t> counts;
    };

    void rise(int clock);
    void fall(int clock);
    void core_sample();
    void usb_after_edge();
    void on_line(int frame, int line, int row);
    uint16_t luma(int frame, int row, int column);
    std::shared_ptr<bvm::Image> source_frame(int frame);

    void on_block_reset();
    void on_block_release();
    void take_pixel(Transfer t);
    void feed_model(const Transfer& t);
    int marked_source(uint16_t code) const;
    void derive_start(Transfer& t);
    int bridge_restart(const FrameStart& start, std::string& rule) const;
    void block_write_done(uint16_t addr, uint32_t data, const RegResult& got, uint64_t issued, uint64_t pixels,
                          uint64_t starts);
    void check_restart(const bvm::Record& got, const Expected& want);
    void check_persistence(const bvm::Record& got, const Expected& want);
    void assemble(const Transfer& t);
    uint32_t frame_format(int source) const;
    void whole_frame(const Assembly& frame);
    void create_model(uint8_t scales_built);

    void process_result(const bvm_tb::Response& response);
    void cut_result_reads();
    void cut_result_read(const bvm_tb::Response& response, bool resent = true);
    void check_record(const bvm_tb::ResultRecord& record);
    void skip_dropped(const bvm::Record& got);
    void check_generation(const bvm::Record& got, const Expected& expected);
    void mirror_block_access(bool write, uint16_t addr, uint32_t data, const RegResult& got, uint64_t issue_epoch);
    uint32_t model_counter(uint16_t addr) const;
    std::string state() const;
    void find_probe();
    void find_manager();
    void find_bridge();
    void find_controller();
    void check_manager();
    void find_survivors();
    void sample_survivors();
    void check_survivors();
    void watch_cke();
    void check_cke_low(double from_ps, const std::string& end);
    void release_relays();
    int send_relay(const std::vector<uint16_t>& words);
    void settle_relays();
    void complete_repeat(int id);
    void reset_fpga_mirror();
    void quiet_host();

    // Hold derivation
    void hold_push(uint64_t low, uint64_t high, const std::string& what);
    void core_push(uint64_t low, uint64_t high, const std::string& what);
    void hold_serve(uint64_t low, uint64_t high, const std::string& why);
    void hold_level_write(unsigned level, uint64_t issued, uint64_t answered);
    int level_at(uint64_t low, uint64_t high) const;
    void hold_grant(size_t index);
    void hold_read_end(size_t index, bool done, uint64_t low, uint64_t high);
    void hold_sdram_reset(uint64_t low, uint64_t high);
    void hold_sdram_back(uint64_t low, uint64_t high);
    void hold_board_reset();
    void hold_memtest_entry(uint64_t low, uint64_t high);
    void hold_pixel_milestones();
    void hold_block_reset();
    void hold_record(const bvm::Record& got, const Expected& want);
    void hold_port_end(uint32_t frame_number, uint64_t cycle);
    void resolve_port_ends();
    void hold_frame_end(int start, uint64_t cycle);
    void hold_read_begin(int id, uint16_t slot, uint32_t offset, uint32_t count);
    void hold_readback_end(uint64_t low, uint64_t high, const std::string& why);
    bool slot_holds(unsigned slot, const bvm::Image& image) const;
    void check_hold_status(uint32_t value, uint64_t issued);
    void check_hold_core(uint16_t addr, uint32_t value, uint64_t issued);
    void calibrate(int start, uint32_t frame_number);
    void renumber(bool from_reset);

    Options options_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_fpga> top_;
    std::function<void()> core_watcher_;
    std::function<void(bfm::SdramPins&)> sdram_filter_;
    std::function<void(uint16_t&, uint16_t&)> video_filter_;
    PhaseTrack video_phase_{"clk_video", 32, 0};
    PhaseTrack sdram_phase_{"clk_sdram_pin", 48, 1};
    Clock clocks_[kClockCount];
    uint64_t cycles_[kClockCount] = {};
    double now_ = 0;
    uint64_t timed_order_ = 0;
    std::priority_queue<Timed, std::vector<Timed>, std::greater<Timed>> timed_;
    std::vector<LineAction> line_actions_;
    bool pll_video_lock_ = false;
    bool pll_sys_lock_ = false;
    bool pll_usb_lock_ = false;
    bool btn_ = true;
    bool link_down_ = false;
    bool usb_reset_low_seen_ = false;
    bool vid_rst_n_ = false;
    uint64_t ref_resets_ = 0;

    // Bus-functional models
    Geometry geometry_;
    bvm::CaseSpec content_;
    std::map<int, std::shared_ptr<bvm::Image>> sources_;
    std::map<int, uint64_t> source_end_;
    std::map<int, uint64_t> source_start_;
    int last_row_ = -1;
    bvm::Bt1120Rx receiver_;
    bfm::SdramModel sdram_;
    bool cke_seen_ = false;
    const uint8_t* sdram_rst_ = nullptr;
    bool sdram_rst_last_ = false;
    bool sys_phase_step_ = false;
    uint64_t sdram_restarts_ = 0;

    // CKE after the SDRAM-domain and board resets
    std::vector<CkeWake> cke_wakes_;
    bool cke_pin_ = false;
    bool sdram_rst_pin_ = false;
    bool cke_in_reset_reported_ = false;
    unsigned cke_reset_edges_ = 0;
    bool board_reset_ = true;
    double board_release_ps_ = -1;
    double last_cke_rise_ps_ = -1;
    bvm_tb::Ft600Host host_;

    // Model and expected records
    std::unique_ptr<bvm::Block> model_;
    uint8_t scales_built_ = 0;
    std::vector<Transfer> early_;
    std::deque<Expected> expected_;
    uint64_t epoch_ = 0;
    size_t epoch_emitted_ = 0;
    std::map<uint8_t, bvm::Params> generations_;
    uint8_t model_generation_ = 0;
    unsigned frame_records_ = 0;
    unsigned records_received_ = 0;
    std::vector<bvm::RecordHeader> matched_headers_;
    std::vector<bvm::Record> matched_records_;
    std::vector<int> matched_starts_;
    int full_size_kept_ = 12;
    bool have_sequence_ = false;
    uint16_t next_sequence_ = 0;
    size_t gaps_checked_ = 0;
    unsigned pending_cuts_ = 0;
    unsigned cuts_seen_ = 0;
    unsigned cut_at_reset_ = 0;
    unsigned link_losses_ = 0;
    bool link_plant_used_ = false;
    bool ft600_running_ = true;
    unsigned ft600_skip_ = 0;
    bool powered_ = false;

    // Host procedure after a link loss or a board reset
    bvm_tb::Ft600Config host_config_;
    bool host_waits_ = false;
    bool cut_at_link_reset_ = false;
    bool cut_due_ = false;
    bool paused_cut_ = false;
    unsigned partial_at_pause_ = 0;
    bool bridge_rst_last_ = false;
    uint64_t link_resets_ = 0;
    int64_t words_at_link_reset_ = -1;

    // Record cut by a link loss, either lost or sent again whole
    bool link_cut_open_ = false;
    uint16_t link_cut_sequence_ = 0;
    uint64_t link_cut_after_ = 0;
    unsigned link_resends_ = 0;
    unsigned link_records_lost_ = 0;
    uint64_t words_seen_ = 0;
    uint64_t first_word_cycle_ = 0;
    const uint8_t* bridge_rst_ = nullptr;

    // Pixel port
    bool block_rst_ = true;
    Assembly assembly_;
    uint64_t stray_pixels_ = 0;
    std::vector<Processed> processed_;
    int last_source_ = -1;
    uint64_t frame_starts_ = 0;
    uint64_t last_transfer_cycle_ = 0;
    uint64_t pixels_ = 0;
    uint64_t last_eof_cycle_ = 0;
    uint64_t last_reset_cycle_ = 0;
    uint64_t last_reset_usb_cycle_ = 0;
    uint64_t last_release_cycle_ = 0;
    std::set<int> disturbed_;
    bool clip_ = false;
    std::map<uint8_t, std::map<uint8_t, int>> clip_sources_;
    uint64_t refreshes_in_frames_ = 0;
    size_t refreshes_seen_ = 0;

    // Block port probe
    const uint8_t* probe_rst_ = nullptr;
    const uint8_t* probe_psel_ = nullptr;
    const uint8_t* probe_penable_ = nullptr;
    const uint8_t* probe_pready_ = nullptr;
    const uint8_t* probe_res_valid_ = nullptr;
    const uint8_t* probe_res_ready_ = nullptr;
    const uint8_t* probe_res_sor_ = nullptr;
    const uint8_t* probe_res_eor_ = nullptr;
    const uint32_t* probe_res_data_ = nullptr;
    const uint16_t* probe_res_space_ = nullptr;
    unsigned least_result_space_ = 0x1FFF;
    uint64_t last_port_eor_cycle_ = 0;
    uint64_t frame_record_start_cycle_ = 0;
    uint64_t frame_record_end_cycle_ = 0;
    bool record_open_ = false;
    unsigned port_word_ = 0;
    uint32_t port_type_ = 0;
    uint32_t port_frame_ = 0;
    uint64_t record_open_cycle_ = 0;
    uint64_t records_done_ = 0;
    uint64_t last_sor_cycle_ = 0;
    uint64_t record_delay_ = 0;
    uint64_t last_select_cycle_ = 0;
    uint64_t last_swap_cycle_ = 0;
    uint8_t last_generation_ = 0;
    uint64_t apb_in_reset_ = 0;
    bool await_first_access_ = false;
    std::vector<uint64_t> first_access_gaps_;

    // Write enables of the registers that a core reset leaves alone, sampled after every clk_core edge
    struct SurvivorEnable {
        std::string instance;
        std::string net;
        std::string writes;
        const uint8_t* value = nullptr;
        bool now = false;
        bool before = false;
        uint64_t cycles_high = 0;
    };
    std::vector<SurvivorEnable> survivors_;
    unsigned core_resets_checked_ = 0;
    bool core_reset_judged_ = false;

    // Slot manager probe
    const uint8_t* manager_writer_busy_ = nullptr;
    const uint8_t* manager_writer_slot_ = nullptr;
    const uint8_t* manager_reader_busy_ = nullptr;
    const uint8_t* manager_reader_slot_ = nullptr;
    const uint8_t* manager_newest_ = nullptr;
    const uint8_t* manager_newest_valid_ = nullptr;
    const uint8_t* manager_in_continuous_ = nullptr;
    const uint8_t* manager_wr_decision_ = nullptr;
    const uint8_t* manager_wr_accept_ = nullptr;
    const uint8_t* manager_wr_slot_ = nullptr;
    const uint8_t* manager_out_index_ = nullptr;
    unsigned out_slot_reports_ = 0;
    bool manager_found_ = false;
    unsigned shared_slot_reports_ = 0;
    unsigned ring_choices_beside_reader_ = 0;

    // Chain restart derivation: the frame store side from the frames sent and the host's own
    // MODE and SOFT_RESET writes, the block side from the port and the CONTROL and COMMIT writes
    std::vector<FrameStart> starts_;
    int last_start_ = -1;
    int last_taken_ = -1;
    std::vector<StoreEvent> store_events_;
    std::set<int> cut_frames_;
    std::vector<Window> sdram_resets_;
    uint64_t board_reset_cycle_ = 0;
    bool block_enable_ = true;
    bool block_restart_ = true;
    std::string block_reason_ = "block reset";
    bool block_open_ = false;
    bool commit_armed_ = false;
    uint32_t format_shadow_ = 0x04380780;
    uint32_t format_active_ = 0x04380780;
    unsigned chain_ = 0;
    unsigned restarts_set_ = 0;
    unsigned restarts_clear_ = 0;
    unsigned undecided_ = 0;
    MapMemory last_map_[bvm::kScales];
    unsigned map_records_checked_ = 0;
    unsigned frame_records_checked_ = 0;
    uint64_t entries_checked_ = 0;
    uint64_t entries_counting_ = 0;
    unsigned largest_count_ = 0;
    unsigned persistence_reports_ = 0;

    // SDRAM controller probe, which names the client of every READ
    const uint8_t* ctrl_cmd_ = nullptr;
    const uint8_t* ctrl_kind_ = nullptr;

    // Self-addressed sources and the block-read fault
    bool self_addressed_ = false;
    int fault_slot_ = -1;
    uint32_t fault_word_ = 0;
    uint32_t fault_flip_ = 0;
    uint64_t faulty_frames_seen_ = 0;

    // Held frames
    HoldSide hold_side_;
    std::vector<HoldStep<HoldSide>> hold_steps_;
    uint64_t armed_changed_high_ = 0;
    uint64_t out_changed_high_ = 0;
    uint64_t sdram_reset_low_ = 0;
    std::vector<Hold> holds_;
    struct LevelWrite {
        unsigned level;
        uint64_t low;
        uint64_t high;
    };
    std::vector<LevelWrite> level_writes_;
    HoldCore core_side_;
    struct PortEnd {
        uint64_t epoch;
        uint32_t frame_number;
        uint64_t cycle;
    };
    std::vector<PortEnd> port_ends_;
    uint64_t last_port_end_cycle_ = 0;
    std::vector<HoldStep<HoldCore>> core_steps_;
    bool core_known_ = true;
    std::string core_unknown_why_;
    unsigned numbering_ = 0;
    std::map<unsigned, std::pair<int, uint32_t>> numbering_base_;
    std::map<unsigned, int> numbering_first_;
    std::set<unsigned> numbering_after_reset_;
    size_t numbering_starts_ = 0;
    uint64_t pixels_in_frame_ = 0;
    struct HoldRead {
        uint16_t slot;
        uint8_t status;
        uint64_t issued;
    };
    std::map<int, HoldRead> hold_reads_;
    unsigned hold_checks_ = 0;
    unsigned hold_reports_ = 0;

    // Relayed commands, in the order of their answers
    std::deque<int> relayed_;
    std::vector<uint16_t> copy_words_;
    std::map<std::vector<uint16_t>, Access> lost_accesses_;
    unsigned copy_answers_ = 0;
    std::deque<int> hidden_;
    std::deque<std::pair<int, bool>> issued_order_;
    bool strip_acks_ = false;
    bool link_faults_ = false;
    unsigned relays_cut_ = 0;
    unsigned relayed_result_reads_ = 0;
    unsigned refused_acks_ = 0;
    struct Repeat {
        uint16_t addr;
        uint16_t count;
        uint64_t epoch;
    };
    std::map<int, Repeat> repeats_;
    unsigned repeat_reports_ = 0;
    std::vector<uint16_t> matched_sequences_;
    std::deque<std::vector<uint16_t>> held_relays_;
    std::vector<int> clip_answers_;

    // Host side
    bool polling_ = false;
    double poll_interval_ps_ = 0;
    bool poll_after_bursts_ = false;
    uint16_t poll_words_ = 0xFFFF;
    double next_poll_ps_ = 0;
    double last_poll_ps_ = -1;
    double largest_poll_gap_ps_ = 0;
    uint64_t polls_ = 0;
    bool drops_allowed_ = false;
    unsigned drops_seen_ = 0;
    unsigned flagged_frames_ = 0;
    std::map<uint32_t, uint8_t> dropped_maps_;
    unsigned result_low_ = 64;
    unsigned result_high_ = 4096;
    std::deque<int> result_reads_;
    size_t host_errors_seen_ = 0;
    std::map<uint16_t, uint32_t> fpga_mirror_;
    std::map<int, Access> accesses_;

    int errors_ = 0;
    int reported_ = 0;
};

// Cases kept in files of their own register themselves here
struct CaseEntry {
    const char* name;
    std::function<void(Bench&)> run;
    bool ci;
};

std::vector<CaseEntry>& registered_cases();

struct RegisterCase {
    RegisterCase(const char* name, std::function<void(Bench&)> run, bool ci)
    {
        registered_cases().push_back({name, std::move(run), ci});
    }
};

// Serve another host through the pipes of the options until it closes its end, calling tick every 32 clk_usb
// cycles. With readbacks, at least one CLIP_READ must have been granted.
void serve_pipe(Bench& bench, bool clip, const std::function<void()>& tick = {}, bool readbacks = true);

// Wait until the block is well inside a continuous frame, so that a HOLD_REQUEST write falls between two grants
void aim_between_grants(Bench& bench);

// Run until the FT600 edge after which the condition holds
void run_to_ft600_edge(Bench& bench, const std::function<bool()>& done, const std::string& what);

// Require every replay pass of a clip attempt after the first to send the records of the first pass again,
// word for word but for the frame number, and return the number of frames compared
unsigned check_passes_equal(Bench& bench, unsigned attempt, unsigned passes, const std::string& what);

}  // namespace top
