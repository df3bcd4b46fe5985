// Top-level testbench harness

#include "bench.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <iostream>
#include <sstream>

#include "Vbvm_fpga.h"
#include "verilated.h"
#include "verilated_syms.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace bvm;

namespace top {

namespace {

constexpr double kUs = 1e6;
constexpr double kRefPs = 40000.0;
constexpr double kSdramPs = 7500.0;
constexpr double kCorePs = 20000.0;
constexpr double kUsbPs = 10000.0;
constexpr double kRegisterTimeout = 3000 * kUs;
constexpr int kReportLimit = 25;
constexpr uint8_t kClipSlots = 20;

// CKE must stay low this long after the end of every SDRAM-domain reset and of the board reset, because a PHASESTEP
// pulse in flight can still move clk_sdram_pin after the reset (Clock plan, SDRAM pin clock steps)
constexpr double kCkeLowPs = 2 * kUs;

// The slot manager decides a frame start within this many core cycles of the first active line at the
// receiver, and takes a MODE or SOFT_RESET write within this many after the host has its answer
constexpr uint64_t kStoreDecisionCycles = 1000;
constexpr uint64_t kWriteTakenCycles = 200;

// A frame written whole is published within this many core cycles of its last line at the receiver
constexpr uint64_t kPublishCycles = 1000;

// The reader cannot have sent a frame's last word before the block has taken all but 4,096 of its pixels,
// because the pixel FIFO holds 3,072 pixels and the unpacker a few words more
constexpr uint64_t kReadLowPixels = 4096;

// The reader has sent a frame's last word by the time the block takes the frame's last 1,024 pixels. It
// fills the FIFO 2.6 times as fast as the block empties it, so only a stall of some 40 us could keep it behind.
constexpr uint64_t kReadDonePixels = 1024;

// HOLD_STATUS is a snapshot, which may be this many core cycles old when the read is issued
constexpr uint64_t kSnapshotCycles = 200;
constexpr size_t kHoldStepsKept = 256;
constexpr uint32_t kSlotWords = 691200;

// Write enables of the registers that a core reset leaves alone: instance, net (public through
// tb/top/probe.vlt) and what the net writes
struct SurvivorProbe {
    const char* instance;
    const char* net;
    const char* writes;
};

const SurvivorProbe kSurvivorProbes[] = {
    {"u_result_fifo", "start", "wr_ptr, sequence_count and the frame word"},
    {"u_result_fifo", "write_data", "wr_ptr, pub_end and the bank RAMs"},
    {"u_fpga_regs", "crc_write", "the input CRC table and its valid bits"},
    {"u_fpga_regs", "hold_scored", "HOLD_CRC, HOLD_INFO and the hold valid bit"},
};

std::string hex(uint32_t value, int digits = 8)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%0*x", digits, value);
    return text;
}

std::string describe(const Record& record)
{
    if (record.words.size() < kHeaderWords)
        return "short record of " + std::to_string(record.words.size()) + " words";
    const RecordHeader h = record.header();
    std::ostringstream text;
    if (h.type == kTypeFrame)
        text << "frame record";
    else
        text << "map record of scale " << h.scale;
    text << " of frame " << h.frame_number << " (generation " << unsigned(h.generation) << ")";
    return text.str();
}

std::string field_name(const Record& record, size_t index)
{
    static const char* header[] = {"header", "frame number", "generation/attempt/slot/flags", "size"};
    if (index < kHeaderWords)
        return header[index];
    if ((record.words[0] >> 16 & 0xF) == kTypeMap) {
        const unsigned nbx = std::max(1u, record.words[3] & 0xFFFF);
        const size_t block = index - kHeaderWords;
        return "block (" + std::to_string(block % nbx) + ", " + std::to_string(block / nbx) + ")";
    }
    if (index == kFrameScoreWord)
        return "frame score";
    if (index == kFrameScore2Word)
        return "second frame score";
    const size_t s = (index - kHeaderWords) / 2;
    return "scale " + std::to_string(s) +
           ((index - kHeaderWords) % 2 ? " second percentile/masked count" : " percentile/scored");
}

std::string tag_name(uint16_t tag)
{
    const unsigned hold = tag >> 5 & 3;
    return "attempt " + std::to_string(tag >> 8) + " slot " + std::to_string(tag & 0x1F) +
           (hold != 0 ? " hold " + std::to_string(hold) : std::string()) + (tag & 0x80 ? " bit 7 set" : "");
}

// Mark every source frame in its first pixel, so that a frame start at the block names its source frame
uint16_t source_marker(int frame)
{
    return uint16_t(8 + frame % 1000);
}

bool is_block_counter(uint16_t addr)
{
    return addr == reg::kFrameCount || addr == reg::kDroppedFrames || addr == reg::kDroppedRecords ||
           addr == reg::kDroppedPixels || addr == reg::kFormatErrors || addr == reg::kStatus;
}

}  // namespace

std::string hex_word(uint32_t value)
{
    return hex(value);
}

const char* verdict_name(Verdict verdict)
{
    switch (verdict) {
    case Verdict::kAgree: return "agree";
    case Verdict::kInputMismatch: return "input mismatch";
    case Verdict::kArithmeticMismatch: return "arithmetic mismatch";
    case Verdict::kNotScored: return "not scored";
    case Verdict::kLost: return "lost";
    }
    return "unknown";
}

Bench::Bench(const Options& options)
    : options_(options),
      context_(new VerilatedContext),
      receiver_(Bt1120Format(), [this](int frame, int row, int column) { return luma(frame, row, column); }),
      sdram_(options.plant == "sdram" ? [] {
          bfm::SdramTiming strict;
          strict.trcd_ps = 30000;
          return strict;
      }() : bfm::SdramTiming(), uint32_t(options.seed)),
      host_(bvm_tb::Ft600Config())
{
    context_->randReset(2);
    context_->randSeed(int(options.seed & 0x7FFFFFFF));
    top_.reset(new Vbvm_fpga(context_.get()));

    // Stagger the first edges by the seed, so that every seed meets the crossings in another phase
    Random phase(options.seed);
    auto start = [&](double period) { return 100.0 + double(phase.below(unsigned(period) - 200)); };
    clocks_[kRef] = {"clk_ref", kRefPs / 2, start(kRefPs), false, true};
    clocks_[kVideo] = {"clk_video", receiver_.period_ps() / 2, start(receiver_.period_ps()), false, true};
    clocks_[kSdram] = {"clk_sdram", kSdramPs / 2, start(kSdramPs), false, true};
    clocks_[kCore] = {"clk_core", kCorePs / 2, start(kCorePs), false, true};
    clocks_[kUsb] = {"clk_usb", kUsbPs / 2, start(kUsbPs), false, true};

    // Light back-pressure on the host by default
    bvm_tb::Ft600Config host;
    host.seed = uint32_t(options.seed);
    host.txe_busy_percent = 10;
    host.rxf_gap_percent = 10;
    configure_host(host);

    receiver_.on_line([this](int frame, int line, int row) { on_line(frame, line, row); });
    sdram_.verbose_limit = 5;

    top_->clk_ref = 0;
    top_->clk_video = 0;
    top_->clk_sdram = 0;
    top_->clk_core = 0;
    top_->clk_usb = 0;
    top_->usb_clk = 0;
    top_->btn_rst_n = 0;
    top_->pll_video_lock = 0;
    top_->pll_sys_lock = 0;
    top_->pll_usb_lock = 0;
    top_->vid_lock = 1;
    top_->vid_y = Bt1120Rx::kBlankY;
    top_->vid_c = Bt1120Rx::kBlankC;
    top_->usb_txe_n = 1;
    top_->usb_rxf_n = 1;
    top_->usb_wakeup_n = 1;
    top_->usb_gpio = 3;
    top_->eval();
    find_probe();
    find_manager();
    find_bridge();
    find_controller();
    find_survivors();
    reset_fpga_mirror();
    hold_steps_.push_back({hold_side_, 0, 0, "board reset"});
    core_steps_.push_back({core_side_, 0, 0, "board reset"});
    level_writes_.push_back({0, 0, 0});
    if (options.block_read_fault_slot >= 0)
        corrupt_block_read(unsigned(options.block_read_fault_slot), 1000, 0x1);
}

void Bench::reset_fpga_mirror()
{
    fpga_mirror_[kMode] = 0;
    fpga_mirror_[kVideoFormat] = 0x04380780;
    fpga_mirror_[kVideoTiming] = 0x04650898;
    fpga_mirror_[kVideoRate] = 1485;
    fpga_mirror_[kHoldRequest] = 0;
}

Bench::~Bench()
{
    top_->final();
}

// Find the block's own ports among the public scopes
void Bench::find_probe()
{
    const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        VerilatedVar* res_space = scope->varFind("res_space");
        VerilatedVar* pix_tag = scope->varFind("pix_tag");
        if (!res_space || !pix_tag)
            continue;
        auto bit = [&](const char* name) -> const uint8_t* {
            VerilatedVar* var = scope->varFind(name);
            return var ? static_cast<const uint8_t*>(var->datap()) : nullptr;
        };
        probe_rst_ = bit("rst");
        probe_psel_ = bit("psel");
        probe_penable_ = bit("penable");
        probe_pready_ = bit("pready");
        probe_res_valid_ = bit("res_valid");
        probe_res_ready_ = bit("res_ready");
        probe_res_sor_ = bit("res_sor");
        probe_res_eor_ = bit("res_eor");
        VerilatedVar* res_data = scope->varFind("res_data");
        probe_res_data_ = res_data ? static_cast<const uint32_t*>(res_data->datap()) : nullptr;
        probe_res_space_ = static_cast<const uint16_t*>(res_space->datap());
        if (probe_rst_ && probe_psel_ && probe_penable_ && probe_pready_ && probe_res_valid_ && probe_res_ready_ &&
            probe_res_sor_ && probe_res_eor_ && probe_res_data_ && probe_res_space_)
            return;
    }
    probe_rst_ = nullptr;
}

// Find the slot manager's slot registers, for the never-read-while-written check
void Bench::find_manager()
{
    const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        if (!scope->varFind("writer_busy") || !scope->varFind("reader_slot"))
            continue;
        auto bits = [&](const char* name) -> const uint8_t* {
            VerilatedVar* var = scope->varFind(name);
            return var ? static_cast<const uint8_t*>(var->datap()) : nullptr;
        };
        manager_writer_busy_ = bits("writer_busy");
        manager_writer_slot_ = bits("writer_slot");
        manager_reader_busy_ = bits("reader_busy");
        manager_reader_slot_ = bits("reader_slot");
        manager_newest_ = bits("newest");
        manager_newest_valid_ = bits("newest_valid");
        manager_in_continuous_ = bits("in_continuous");
        manager_wr_decision_ = bits("wr_decision");
        manager_wr_accept_ = bits("wr_accept");
        manager_wr_slot_ = bits("wr_slot");
        manager_out_index_ = bits("out_index");
        manager_found_ = manager_writer_busy_ && manager_writer_slot_ && manager_reader_busy_ &&
                         manager_reader_slot_ && manager_newest_ && manager_newest_valid_ &&
                         manager_in_continuous_ && manager_wr_decision_ && manager_wr_accept_ && manager_wr_slot_ &&
                         manager_out_index_;
        return;
    }
}

// Find the USB bridge's link reset
void Bench::find_bridge()
{
    const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        VerilatedVar* rst = scope->varFind("rst_usb");
        if (!rst || !scope->varFind("rst_board") || !scope->varFind("reg_req"))
            continue;
        bridge_rst_ = static_cast<const uint8_t*>(rst->datap());
        return;
    }
}

// Find the SDRAM controller's command and transfer kind, which name the client of every READ, and the
// SDRAM-domain reset
void Bench::find_controller()
{
    const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        VerilatedVar* rst = scope->varFind("rst_sdram");
        if (rst)
            sdram_rst_ = static_cast<const uint8_t*>(rst->datap());
        VerilatedVar* cmd = scope->varFind("cmd");
        VerilatedVar* kind = scope->varFind("cur_kind");
        if (cmd && kind) {
            ctrl_cmd_ = static_cast<const uint8_t*>(cmd->datap());
            ctrl_kind_ = static_cast<const uint8_t*>(kind->datap());
        }
    }
}

// Find the write enable of every register that survives a core reset
void Bench::find_survivors()
{
    for (const SurvivorProbe& probe : kSurvivorProbes)
        survivors_.push_back({probe.instance, probe.net, probe.writes});
    const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& entry : *scopes) {
        const std::string scope = entry.second->name();
        for (SurvivorEnable& enable : survivors_) {
            const std::string suffix = "." + enable.instance;
            const bool match = scope.size() > suffix.size() &&
                               scope.compare(scope.size() - suffix.size(), suffix.size(), suffix) == 0;
            VerilatedVar* var = match ? entry.second->varFind(enable.net.c_str()) : nullptr;
            if (var)
                enable.value = static_cast<const uint8_t*>(var->datap());
        }
    }
}

// Keep the enables of this clk_core cycle and the one before
void Bench::sample_survivors()
{
    for (SurvivorEnable& enable : survivors_) {
        enable.before = enable.now;
        enable.now = enable.value && *enable.value;
        enable.cycles_high += enable.now;
    }
}

// A core reset asserts asynchronously, so the routed delays alone place it in the clk_core cycle. Every register
// that outlives it must already have its enable low in the cycle in which it asserts and in the one before, or an
// edge next to the assertion can take some bits of a new value and keep the others.
void Bench::check_survivors()
{
    ++core_resets_checked_;
    core_reset_judged_ = true;
    const uint64_t cycle = cycles_[kCore];
    for (const SurvivorEnable& enable : survivors_) {
        const std::string name = enable.instance + "." + enable.net;
        if (enable.before)
            error(name + " (writes " + enable.writes + ") high in core cycle " + std::to_string(cycle - 1) +
                  ", the cycle before the core reset asserted");
        if (enable.now)
            error(name + " (writes " + enable.writes + ") high in core cycle " + std::to_string(cycle) +
                  ", in which the core reset asserted");
    }
}

void Bench::corrupt_block_read(unsigned slot, uint32_t word, uint32_t flip)
{
    fault_slot_ = int(slot);
    fault_word_ = word;
    fault_flip_ = flip;
    sdram_.corrupt_block_reads(slot * kSlotWords + word, flip);
}

// Sample the manager before a clk_sdram edge
void Bench::check_manager()
{
    if (!manager_found_)
        return;
    const bool writer = *manager_writer_busy_, reader = *manager_reader_busy_;
    if (writer && reader && *manager_writer_slot_ == *manager_reader_slot_ && shared_slot_reports_++ < 3)
        error("slot manager: slot " + std::to_string(*manager_writer_slot_) + " held by the writer and the reader");

    // The slot out of the ring, held or spare, is never written or read for the block
    const unsigned out = kRingBase + (*manager_out_index_ & 3);
    if (writer && *manager_writer_slot_ == out && out_slot_reports_++ < 3)
        error("slot manager: the writer holds slot " + std::to_string(out) + ", which is out of the ring");
    if (reader && *manager_reader_slot_ == out && out_slot_reports_++ < 3)
        error("slot manager: the block reader holds slot " + std::to_string(out) + ", which is out of the ring");

    // Count ring choices made while the reader holds a ring slot other than the newest
    if (*manager_wr_decision_ && *manager_wr_accept_ && *manager_in_continuous_ && reader &&
        *manager_reader_slot_ >= kRingBase && *manager_newest_valid_ &&
        *manager_newest_ + kRingBase != *manager_reader_slot_) {
        ++ring_choices_beside_reader_;
        if (*manager_wr_slot_ == *manager_reader_slot_)
            error("slot manager: ring slot " + std::to_string(*manager_wr_slot_) + " given to the writer under read");
    }
}

// Follow CKE at the pins after a clk_sdram edge, which is where the SDRAM-domain reset ends and CKE rises
void Bench::watch_cke()
{
    const bool cke = top_->sdr_cke;
    const bool in_reset = sdram_rst_ && *sdram_rst_;
    if (!in_reset && sdram_rst_pin_ && !cke_wakes_.empty())
        cke_wakes_.back().release_ps = now_;
    sdram_rst_pin_ = in_reset;

    // The pin register clears at the first clk_sdram edge that sees the reset, so a reset that asserts in the
    // eval of an edge leaves CKE high until the next one
    cke_reset_edges_ = in_reset ? cke_reset_edges_ + 1 : 0;
    if (!in_reset)
        cke_in_reset_reported_ = false;
    else if (cke && cke_reset_edges_ > 1 && !cke_in_reset_reported_) {
        cke_in_reset_reported_ = true;
        error("SDRAM: CKE high during the SDRAM-domain reset");
    }

    // Time the rise from the end of each reset
    if (cke && !cke_pin_) {
        if (!cke_wakes_.empty() && cke_wakes_.back().release_ps >= 0 && cke_wakes_.back().rise_ps < 0) {
            cke_wakes_.back().rise_ps = now_;
            check_cke_low(cke_wakes_.back().release_ps, "the SDRAM-domain reset");
        }
        if (board_release_ps_ > last_cke_rise_ps_)
            check_cke_low(board_release_ps_, "the board reset");
        last_cke_rise_ps_ = now_;
    }
    cke_pin_ = cke;

    // Note the first PRE all after the rise
    if (!cke_wakes_.empty()) {
        CkeWake& wake = cke_wakes_.back();
        const bool precharge_all = !top_->sdr_cs_n && !top_->sdr_ras_n && top_->sdr_cas_n && !top_->sdr_we_n &&
                                   (top_->sdr_a >> 10 & 1);
        if (wake.rise_ps >= 0 && wake.precharge_ps < 0 && cke && precharge_all)
            wake.precharge_ps = now_;
    }
}

void Bench::check_cke_low(double from_ps, const std::string& end)
{
    char text[160];
    std::snprintf(text, sizeof text, "SDRAM: CKE rose %.3f us after the end of %s at %.3f us", (now_ - from_ps) / kUs,
                  end.c_str(), from_ps / kUs);
    if (now_ - from_ps < kCkeLowPs)
        error(std::string(text) + ", expected at least 2 us");
    else
        note(text);
}

void Bench::note(const std::string& text) const
{
    if (!options_.quiet)
        std::cout << "    " << text << std::endl;
}

void Bench::error(const std::string& text)
{
    ++errors_;
    if (reported_++ < kReportLimit)
        std::printf("    FAIL at %.3f us (core cycle %" PRIu64 "): %s\n", now_ / kUs, cycles_[kCore], text.c_str());
    else if (reported_ == kReportLimit + 1)
        std::printf("    further failures not shown\n");
    std::fflush(stdout);
}

// Scheduler

void Bench::after(double ps, std::function<void()> action)
{
    timed_.push(Timed{now_ + ps, timed_order_++, std::move(action)});
}

void Bench::at_line(int frame, int row, std::function<void()> action)
{
    line_actions_.push_back({frame, row, std::move(action)});
}

void Bench::step()
{
    // Follow the receiver's clock hooks
    Clock& video = clocks_[kVideo];
    if (!video.running && receiver_.clock_running()) {
        video.running = true;
        video.next_ps = now_ + receiver_.period_ps() / 2;
    } else if (video.running && !receiver_.clock_running()) {
        video.running = false;
    }

    int next = -1;
    for (int k = 0; k < kClockCount; ++k)
        if (clocks_[k].running && (next < 0 || clocks_[k].next_ps < clocks_[next].next_ps))
            next = k;

    if (!timed_.empty() && timed_.top().at <= clocks_[next].next_ps) {
        Timed action = timed_.top();
        timed_.pop();
        now_ = std::max(now_, action.at);
        action.action();
        return;
    }

    Clock& clock = clocks_[next];
    now_ = clock.next_ps;
    context_->time(uint64_t(now_));

    // Note the end of the board reset for the CKE check
    const bool board_reset = btn_ || !pll_sys_lock_;
    if (board_reset_ && !board_reset)
        board_release_ps_ = now_;
    board_reset_ = board_reset;

    top_->pll_video_lock = pll_video_lock_;
    top_->pll_sys_lock = pll_sys_lock_;
    top_->pll_usb_lock = pll_usb_lock_;
    top_->btn_rst_n = !btn_;
    top_->vid_lock = receiver_.lock();
    if (!clock.level)
        rise(next);
    else
        fall(next);
    clock.level = !clock.level;
    clock.next_ps += next == kVideo ? receiver_.period_ps() / 2 : clock.half_ps;
}

void Bench::rise(int clock)
{
    ++cycles_[clock];
    switch (clock) {
    case kRef: {
        // Check a core reset that the sequencer asserts, but not one that comes with the board reset, which also
        // clears the registers that a core reset leaves alone
        const bool core_reset = top_->mon_block_rst;
        top_->clk_ref = 1;
        top_->eval();
        if (!core_reset && top_->mon_block_rst && top_->btn_rst_n && top_->pll_sys_lock)
            check_survivors();
        if (vid_rst_n_ && !top_->vid_rst_n)
            ++ref_resets_;
        vid_rst_n_ = top_->vid_rst_n;

        // Follow both steppable outputs
        video_phase_.sample(top_->pll_video_phase_sel, top_->pll_video_phase_dir, top_->pll_video_phase_step);
        sdram_phase_.sample(top_->pll_sys_phase_sel, top_->pll_sys_phase_dir, top_->pll_sys_phase_step);
        for (PhaseTrack* track : {&video_phase_, &sdram_phase_}) {
            const std::string fault = track->take_fault();
            if (!fault.empty())
                error(fault);
        }
        if (link_down_ && !top_->usb_reset_n && !usb_reset_low_seen_) {
            usb_reset_low_seen_ = true;
            error("FT600 RESET# driven low while the USB link is down");
        }
        break;
    }

    case kVideo:
        top_->clk_video = 1;
        top_->eval();
        receiver_.step();
        top_->vid_y = receiver_.y();
        top_->vid_c = receiver_.c();
        if (video_filter_) {
            uint16_t luma = receiver_.y(), chroma = receiver_.c();
            video_filter_(luma, chroma);
            top_->vid_y = luma;
            top_->vid_c = chroma;
        }
        top_->eval();
        break;

    case kSdram: {
        const bfm::SdramPins pins = bfm::sdram_pins(top_.get());

        // Start the model's initialization check again at every SDRAM-domain reset, once the model has taken
        // this edge's command: the pins at the first edge of the reset still show the command registered before
        // it, which the part, initialized long before, takes as usual. Without the probe, take a drop of CKE that
        // does not enter self-refresh as the reset.
        const bool reset = sdram_rst_ ? *sdram_rst_ && !sdram_rst_last_
                                      : cke_seen_ && !pins.cke && !bfm::self_refresh_command(pins);
        if (sdram_rst_)
            sdram_rst_last_ = *sdram_rst_;
        cke_seen_ = pins.cke;

        // Step the model's pin clock where the system PLL's PHASESTEP falls
        if (sys_phase_step_ && !top_->pll_sys_phase_step)
            sdram_.clock_step();
        sys_phase_step_ = top_->pll_sys_phase_step;
        check_manager();

        // Tell the model which client each READ belongs to, so that a block-read fault hits the block reader only
        if (ctrl_cmd_ && (*ctrl_cmd_ & 0xF) == 0x5)
            sdram_.note_read((*ctrl_kind_ & 3) == 0);
        const uint64_t violations = sdram_.violations();
        bfm::SdramPins sampled = pins;
        if (sdram_filter_)
            sdram_filter_(sampled);
        sdram_.sample(sampled, uint64_t(now_));
        if (sdram_.violations() != violations)
            error("SDRAM timing violation (see the model's line above)");
        if (reset) {
            sdram_.controller_reset();
            ++sdram_restarts_;
            if (sdram_rst_)
                cke_wakes_.push_back({now_, sdram_.in_self_refresh()});
        }
        if (sdram_.refreshes() != refreshes_seen_) {
            refreshes_seen_ = sdram_.refreshes();
            if (assembly_.open)
                ++refreshes_in_frames_;
        }
        top_->clk_sdram = 1;
        top_->eval();
        top_->sdr_dq_i = sdram_.drive();
        top_->eval();
        watch_cke();
        break;
    }

    case kCore:
        if (core_watcher_)
            core_watcher_();
        core_sample();
        top_->clk_core = 1;
        top_->eval();
        sample_survivors();
        if (model_)
            model_->clock(1);
        break;

    case kUsb:
        // Count link resets, and mark the first edge of one that the host did not stop for
        if (bridge_rst_) {
            if (*bridge_rst_ && !bridge_rst_last_) {
                ++link_resets_;
                cut_due_ = cut_at_link_reset_;
                cut_at_link_reset_ = false;
            }
            bridge_rst_last_ = *bridge_rst_;
        }

        // A stopped FT600 clock freezes the chip's pins while clk_usb runs on from the PLL
        const bool ft600 = ft600_running_ && ft600_skip_ == 0;
        if (ft600_running_ && ft600_skip_ > 0)
            --ft600_skip_;
        if (ft600) {
            host_.sample(top_.get());
            top_->usb_clk = 1;
        }
        top_->clk_usb = 1;
        top_->eval();
        if (ft600) {
            host_.drive(top_.get());
            top_->eval();
        }
        usb_after_edge();
        break;
    }
}

void Bench::fall(int clock)
{
    switch (clock) {
    case kRef: top_->clk_ref = 0; break;
    case kVideo: top_->clk_video = 0; break;
    case kSdram: top_->clk_sdram = 0; break;
    case kCore: top_->clk_core = 0; break;
    case kUsb:
        top_->clk_usb = 0;
        if (ft600_running_ && ft600_skip_ == 0)
            top_->usb_clk = 0;
        break;
    }
    top_->eval();
}

void Bench::run_for(double ps)
{
    const double end = now_ + ps;
    while (now_ < end)
        step();
}

void Bench::run_until(const std::function<bool()>& done, double timeout_ps, const std::string& what)
{
    const double deadline = now_ + timeout_ps;
    while (!done()) {
        if (now_ > deadline) {
            char text[64];
            std::snprintf(text, sizeof text, " not reached within %.0f us", timeout_ps / kUs);
            error(what + text + "; " + state());
            throw CaseStop("time-out waiting for " + what);
        }
        step();
    }
}

std::string Bench::state() const
{
    std::ostringstream text;
    text << "so far " << pixels_ << " pixel transfers, " << frame_starts_ << " frame starts, " << processed_.size()
         << " whole frames, " << records_received_ << " records received, " << expected_.size()
         << " expected records waiting, " << epoch_ << " block resets, source frame " << receiver_.frame();
    return text.str();
}

// Video source

std::shared_ptr<Image> Bench::source_frame(int frame)
{
    auto it = sources_.find(frame);
    if (it != sources_.end())
        return it->second;
    const Bt1120Format& format = receiver_.format();
    if (self_addressed_) {
        auto image = std::make_shared<Image>(unsigned(format.active_width), unsigned(format.active_height));
        for (int row = 0; row < format.active_height; ++row)
            for (int column = 0; column < format.active_width; ++column)
                image->at(unsigned(column), unsigned(row)) = self_addressed_luma(frame, row, column, format.active_width);
        sources_[frame] = image;
        return image;
    }
    CaseSpec spec = make_case("mixed", options_.seed, unsigned(format.active_width), unsigned(format.active_height));
    auto image = std::make_shared<Image>(generate_frame(spec, unsigned(frame)));
    for (uint16_t& code : image->pixels)
        code = std::clamp<uint16_t>(code, 4, 1019);
    image->at(0, 0) = source_marker(frame);
    sources_[frame] = image;
    return image;
}

uint16_t Bench::luma(int frame, int row, int column)
{
    const std::shared_ptr<Image>& image = source_frame(frame);
    if (column >= int(image->width) || row >= int(image->height))
        return 0x200;
    uint16_t code = image->at(unsigned(column), unsigned(row));
    if (options_.plant == "source" && frame >= 2 && row == 10 && column == 10)
        code ^= 1;
    return code;
}

void Bench::on_line(int frame, int line, int row)
{
    if (line == 0) {
        source_frame(frame);
        // Keep enough frames for a whole clip to be replayed
        // Self-addressed frames repeat every 128 frames, so fewer are kept to leave each one a name of its own
        const int kept = receiver_.format().active_width * receiver_.format().active_height > 1000000 ? full_size_kept_
                         : self_addressed_                                                          ? 120
                                                                                                    : 160;
        while (!sources_.empty() && sources_.begin()->first < frame - kept)
            sources_.erase(sources_.begin());
        while (!source_end_.empty() && source_end_.begin()->first < frame - kept)
            source_end_.erase(source_end_.begin());
        while (!source_start_.empty() && source_start_.begin()->first < frame - kept)
            source_start_.erase(source_start_.begin());
    }
    if (row == 0)
        source_start_[frame] = cycles_[kCore];
    // Note when each frame has been sent whole. A frame with no blanking line below it ends on the next frame's
    // first line, which may already carry another format.
    const int ended = line == 0 ? frame - 1 : frame;
    const auto sent = sources_.find(ended);
    if (row < 0 && last_row_ >= 0 && sent != sources_.end() && last_row_ + 1 == int(sent->second->height))
        source_end_[ended] = cycles_[kCore] + (options_.plant == "slot" ? 100000000 : 0);
    last_row_ = row;
    if (row < 0)
        return;
    for (auto it = line_actions_.begin(); it != line_actions_.end();) {
        if (it->frame == frame && it->row == row) {
            std::function<void()> action = std::move(it->action);
            it = line_actions_.erase(it);
            action();
        } else {
            ++it;
        }
    }
}

// Board

void Bench::set_btn(bool pressed)
{
    const bool was_pressed = btn_;
    btn_ = pressed;
    host_.set_device_reset(pressed);

    // Count a board reset as an SDRAM-domain reset of the frame store, and clear the hold and the copy with it
    if (pressed && !was_pressed) {
        copy_words_.clear();
        lost_accesses_.clear();
        sdram_resets_.push_back({cycles_[kCore], UINT64_MAX});
        hold_board_reset();
    }
    if (!pressed)
        for (Window& reset : sdram_resets_)
            if (reset.high == UINT64_MAX)
                reset.high = cycles_[kCore] + kWriteTakenCycles;

    // The FT600 is not reset with the board, so it keeps the words of a cut command
    if (pressed) {
        cut_relays("the board reset");
        host_.abandon();
        result_reads_.clear();
        host_waits_ = true;
        quiet_host();
        words_at_link_reset_ = int64_t(host_.words_to_host());
        return;
    }

    // Start the record and register view afresh, because the board reset clears the result FIFO and the FPGA registers
    if (powered_) {
        expected_.clear();
        port_ends_.clear();
        have_sequence_ = false;
        pending_cuts_ = 0;
        link_cut_open_ = false;
        last_source_ = -1;
        reset_fpga_mirror();
    }
    powered_ = true;
}

void Bench::power_up()
{
    note("power-up: board reset held, PLLs locking");
    set_btn(true);
    run_for(2 * kUs);
    pll_sys_lock_ = true;
    pll_usb_lock_ = true;
    pll_video_lock_ = true;
    run_for(3 * kUs);
    set_btn(false);
    open_link("power-up");
}

void Bench::create_model(uint8_t scales_built)
{
    scales_built_ = scales_built;
    model_.reset(new Block(scales_built));
    generations_.clear();
    generations_[0] = model_->active();
    model_generation_ = 0;
    for (const Transfer& t : early_)
        feed_model(t);
    early_.clear();
}

void Bench::bring_up(const Geometry& geometry)
{
    switch_feed(geometry);
    power_up();

    // Wait for every domain, including the SDRAM initialization
    note("waiting for DOMAIN_STATUS to show every domain running and the SDRAM initialized");
    wait_domains("power-up");
    note("domains up at " + std::to_string(int(now_ / kUs)) + " us");

    read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID");
    const RegResult built = read(reg::kScaleEnable);
    if (built.status != kStatusOk)
        error("SCALE_ENABLE read returned status " + std::to_string(built.status));
    create_model(uint8_t(built.data & 0x1F));
    note("block reports scales " + hex(scales_built_, 2) + " built");
    check_table_fill("at power-up");
    read(reg::kBlockId);
    read(reg::kRecordVersion);
    read(reg::kControl);
    if (!probe_rst_)
        error("block port probe not found: build with tb/top/probe.vlt");
#ifdef BVM_GATE_BENCH
    // A flat netlist keeps no slot manager scope, so the gate build names the checks it leaves out
    if (!manager_found_)
        std::printf("    left out: slot manager checks (slot held by the writer and the reader at once, "
                    "ring slot given to the writer under read), no slot manager scope in the netlist\n");
    if (!bridge_rst_)
        std::printf("    left out: link reset count, no bridge scope in the netlist\n");
    for (const SurvivorEnable& enable : survivors_)
        if (!enable.value)
            std::printf("    left out: %s.%s at every core reset, no such net in the netlist\n",
                        enable.instance.c_str(), enable.net.c_str());
    if (!sdram_rst_)
        std::printf("    left out: CKE low for 2 us after an SDRAM-domain reset, no rst_sdram in the netlist "
                    "(the board reset is still checked)\n");
#else
    if (!manager_found_)
        error("slot manager probe not found: build with tb/top/probe.vlt");
    if (!bridge_rst_)
        error("USB bridge probe not found: build with tb/top/probe.vlt");
    for (const SurvivorEnable& enable : survivors_)
        if (!enable.value)
            error("probe " + enable.instance + "." + enable.net + " not found: build with tb/top/probe.vlt");
    if (!sdram_rst_)
        error("SDRAM-domain reset probe not found: build with tb/top/probe.vlt");
#endif

    // Program capture and the block, then start continuous mode
    write_ok(kVideoFormat, geometry.height << 16 | geometry.width);
    write_ok(kVideoTiming, geometry.frame_lines << 16 | geometry.line_total);
    Params params;
    params.width = geometry.width;
    params.height = geometry.height;
    program_block(params, options_.load_tables);
    write_ok(kMode, 1);
    polling_ = true;
    note("continuous mode on, " + std::to_string(geometry.width) + " x " + std::to_string(geometry.height) +
         " in " + std::to_string(geometry.line_total) + " x " + std::to_string(geometry.frame_lines));
}

void Bench::change_format(const Geometry& geometry)
{
    // Stop the stream, change every format, then restart
    write_ok(kMode, 0);
    disturb("mode change");
    const uint64_t quiet = uint64_t(2 * 1e12 / 148.5e6 * geometry_.line_total * geometry_.frame_lines / kCorePs);
    run_until([&] { return cycles_[kCore] - last_transfer_cycle_ > quiet; }, 20000 * kUs, "a quiet pixel port");
    drain("records before the format change");
    switch_feed(geometry);
    write_ok(kVideoFormat, geometry.height << 16 | geometry.width);
    write_ok(kVideoTiming, geometry.frame_lines << 16 | geometry.line_total);
    wait_commit_idle();
    write_ok(reg::kFormat, geometry.height << 16 | geometry.width);
    write_ok(reg::kCommit, 1);
    last_source_ = -1;
    write_ok(kMode, 1);
    disturb("mode change");
}

// The receiver takes the new format at its next frame boundary
void Bench::switch_feed(const Geometry& geometry)
{
    geometry_ = geometry;
    Bt1120Format format = receiver_.format();
    format.active_width = int(geometry.width);
    format.active_height = int(geometry.height);
    format.total_width = int(geometry.line_total);
    format.total_lines = int(geometry.frame_lines);
    format.vblank_top = int(geometry.vblank_top);
    receiver_.set_format(format);
}

// Register access

int Bench::issue_read(uint16_t addr)
{
    const int id = host_.reg_read(addr);
    accesses_[id] = {false, addr, 0, epoch_, model_counter(addr), cycles_[kCore], pixels_, frame_starts_};
    return id;
}

int Bench::issue_write(uint16_t addr, uint32_t data)
{
    const int id = host_.reg_write(addr, data);
    const Access access{true, addr, data, epoch_, 0, cycles_[kCore], pixels_, frame_starts_};
    accesses_[id] = access;

    // Count an SDRAM-domain reset from its issue, so that a frame start after it is never taken as before it
    if (addr == kSoftReset && (data & kResetSdram))
        sdram_resets_.push_back({cycles_[kCore], UINT64_MAX});
    return id;
}

RegResult Bench::finish(int id)
{
    run_until([&] { return host_.done(id); }, kRegisterTimeout, "register access response");
    return complete(id);
}

RegResult Bench::complete(int id)
{
    const bvm_tb::Response& response = host_.response(id);
    RegResult got{response.status, response.data.empty() ? 0u : response.data[0]};

    // A response that fails its check word, or status 10, is lost. Its access is kept for a resend.
    if (!response.whole()) {
        note("response to " + hex(response.header, 4) + " lost (status " + std::to_string(response.status) +
             (response.check_ok ? "" : ", check word failed") + ")");
        if (accesses_.count(id))
            lost_accesses_[response.command] = accesses_[id];
        return {kStatusLost, 0};
    }
    const Access access = accesses_[id];
    accesses_.erase(id);
    copy_words_ = response.command;

    if (got.status > kStatusInReset)
        error("register access to " + hex(access.addr, 4) + " answered with status " + std::to_string(got.status));
    if (access.write && access.addr < 0x1000 && access.epoch == epoch_)
        block_write_done(access.addr, access.data, got, access.cycle, access.pixels, access.starts);
    if (access.write && got.status == kStatusOk && access.addr == kMode) {
        // Note when the slot manager leaves or enters continuous mode
        const unsigned before = fpga_mirror_[kMode] & 3, after = access.data & 3;
        const bool plant = options_.plant == "undecidable";
        const Window taken{access.cycle, cycles_[kCore] + (plant ? 1000000000 : kWriteTakenCycles)};
        if ((before == 1 && after != 1) || plant)
            store_events_.push_back({StoreKind::kLeave, taken.low, taken.high, "MODE " + std::to_string(after)});
        if (after == 1 && before != 1)
            store_events_.push_back({StoreKind::kEnter, taken.low, taken.high, "MODE 1"});
        if ((access.data & 4) && !(fpga_mirror_[kMode] & 4))
            hold_memtest_entry(access.cycle, taken.high);
    }
    if (access.write && got.status == kStatusOk && access.addr == kSoftReset) {
        const uint64_t taken = cycles_[kCore] + kWriteTakenCycles;
        if (access.data & kResetSdram) {
            for (Window& reset : sdram_resets_)
                if (reset.high == UINT64_MAX)
                    reset.high = taken;
            hold_sdram_reset(access.cycle, taken);
        }
        if (access.data & kResetVideo)
            store_events_.push_back({StoreKind::kCut, access.cycle, taken, "video-domain reset"});
    }
    if (access.addr < 0x1000) {
        if (got.status != kStatusInReset && model_ && access.epoch == epoch_) {
            if (access.write) {
                const bool accepted = model_->reg_write(access.addr, access.data);
                if (accepted != (got.status == kStatusOk))
                    error("write of " + hex(access.data) + " to block register " + hex(access.addr, 4) +
                          ": status " + std::to_string(got.status) + ", model " + (accepted ? "accepts" : "refuses"));
            } else if (drops_allowed_ && access.addr == reg::kDroppedRecords) {
                note("block register " + hex(access.addr, 4) + " reads " + hex(got.data) +
                     ", not compared while the block may drop records");
            } else if (is_block_counter(access.addr)) {
                const uint32_t high = model_counter(access.addr);
                const uint32_t value = access.addr == reg::kStatus ? got.data & 0xFF : got.data;
                if (got.status != kStatusOk || value < access.low || value > high)
                    error("block register " + hex(access.addr, 4) + " reads " + hex(got.data) + " (status " +
                          std::to_string(got.status) + "), model " + std::to_string(access.low) + " to " +
                          std::to_string(high) + " during the access");
            } else {
                const RegRead want = model_->reg_read(access.addr);
                bool certain = true;
                if (access.addr == reg::kCommit)
                    certain = model_->commit_armed() ||
                              (!model_->commit_pending() && cycles_[kCore] - last_swap_cycle_ > kTableCopyCycles + 400);
                const bool slave_error = got.status == kStatusSlaveError;
                if (slave_error != want.error)
                    error("read of block register " + hex(access.addr, 4) + ": status " + std::to_string(got.status) +
                          ", model " + (want.error ? "refuses" : "answers"));
                else if (!want.error && certain && got.data != want.data)
                    error("block register " + hex(access.addr, 4) + " reads " + hex(got.data) + ", model " +
                          hex(want.data));
            }
        } else if (got.status != kStatusInReset && model_) {
            note("access to " + hex(access.addr, 4) + " met a block reset and is not compared");
        }
    } else if (access.write && got.status == kStatusOk && fpga_mirror_.count(access.addr)) {
        fpga_mirror_[access.addr] = access.addr == kMode           ? access.data & 0xFF07
                                    : access.addr == kHoldRequest ? access.data & 3
                                                                  : access.data;
    }

    // Follow every HOLD_REQUEST write, and check every read of the hold registers against the derivation
    const bool hold_register = access.addr == kHoldStatus || access.addr == kHoldInfo || access.addr == kHoldCrc;
    if (access.write && access.addr == kHoldRequest) {
        if (got.status == kStatusOk)
            hold_level_write(access.data & 3, access.cycle, cycles_[kCore]);
        else
            error("HOLD_REQUEST write answered with status " + std::to_string(got.status));
    } else if (!access.write && (hold_register || access.addr == kHoldRequest) && got.status != kStatusOk) {
        error("read of " + hex(access.addr, 4) + " answered with status " + std::to_string(got.status));
    } else if (!access.write && access.addr == kHoldStatus) {
        check_hold_status(got.data, access.cycle);
    } else if (!access.write && (access.addr == kHoldInfo || access.addr == kHoldCrc)) {
        check_hold_core(access.addr, got.data, access.cycle);
    }
    return got;
}

RegResult Bench::read(uint16_t addr)
{
    return finish(issue_read(addr));
}

RegResult Bench::write(uint16_t addr, uint32_t data)
{
    return finish(issue_write(addr, data));
}

RegResult Bench::read_expect(uint16_t addr, uint32_t want, const std::string& what)
{
    RegResult got = read(addr);
    if (got.status != kStatusOk || got.data != want)
        error(what + " reads " + hex(got.data) + " with status " + std::to_string(got.status) + ", expected " +
              hex(want));
    return got;
}

void Bench::write_ok(uint16_t addr, uint32_t data)
{
    RegResult got = write(addr, data);
    if (got.status != kStatusOk)
        error("write of " + hex(data) + " to " + hex(addr, 4) + " answered with status " + std::to_string(got.status));
}

uint32_t Bench::model_counter(uint16_t addr) const
{
    if (!model_)
        return 0;
    const Counters& c = model_->counters();
    switch (addr) {
    case reg::kFrameCount: return c.frames_started;
    case reg::kDroppedFrames: return c.dropped_frames;
    case reg::kDroppedRecords: return c.dropped_records;
    case reg::kDroppedPixels: return c.dropped_pixels;
    case reg::kFormatErrors: return c.format_errors;
    case reg::kStatus: return model_->generation();
    default: return 0;
    }
}

// Wait until no domain is in reset and the SDRAM is initialized. Carry on without
// bit 3 once the domains have been out of reset for longer than the SDRAM wait.
void Bench::wait_domains(const std::string& after)
{
    const double deadline = now_ + 3000 * kUs;
    double running_since = -1;
    for (;;) {
        const RegResult r = read(kDomainStatus);
        if (r.status == kStatusOk && (r.data & 0xF) == 0x8)
            return;
        if (r.status == kStatusOk && (r.data & 0x7) == 0) {
            if (running_since < 0)
                running_since = now_;
            if (now_ - running_since > 400 * kUs) {
                error("DOMAIN_STATUS reads " + hex(r.data) + " 400 us after " + after +
                      ": bit 3 (SDRAM initialized) is not set");
                return;
            }
        }
        if (now_ > deadline) {
            error("DOMAIN_STATUS still " + hex(r.data) + " (status " + std::to_string(r.status) + ") after " + after);
            throw CaseStop("domains never came out of reset");
        }
        run_for(5 * kUs);
    }
}

// The block fills its contrast tables for about 15,000 cycles after a reset, with STATUS bit 10 set
void Bench::check_table_fill(const std::string& when)
{
    const uint64_t since = cycles_[kCore] - last_release_cycle_;
    const RegResult status = read(reg::kStatus);
    const uint64_t after = cycles_[kCore] - last_release_cycle_;
    if (status.status != kStatusOk)
        return;
    const bool filling = status.data >> 10 & 1;
    if (after < 10000 && !filling)
        error("STATUS " + hex(status.data) + " " + std::to_string(since) + " to " + std::to_string(after) +
              " cycles after the block reset " + when + ": bit 10 (table fill) is clear");
    else if (since > 40000 && filling)
        error("STATUS " + hex(status.data) + " " + std::to_string(since) + " cycles after the block reset " + when +
              ": bit 10 (table fill) still set");
    else
        note("STATUS " + hex(status.data, 3) + " " + std::to_string(since) + " cycles after the block reset " + when);
}

void Bench::program_block(const Params& params, bool tables)
{
    write_ok(reg::kControl, 1);
    for (const RegWrite& w : param_writes(params, tables))
        write_ok(w.addr, w.data);
    write_ok(reg::kCommit, 1);
}

void Bench::wait_commit_idle()
{
    const double deadline = now_ + 20000 * kUs;
    while (model_ && model_->commit_pending()) {
        if (now_ > deadline) {
            error("model commit still pending");
            throw CaseStop("commit never applied");
        }
        run_for(20 * kUs);
    }
    run_for(10 * kUs);
    const RegResult got = read(reg::kCommit);
    if (got.status != kStatusOk || got.data != 0)
        error("COMMIT reads " + hex(got.data) + " after the model finished its commit");
}

// Keep the COMMIT write clear of a frame start, so that the model swaps at the same frame
void Bench::commit_mid_frame()
{
    const unsigned latest = geometry_.height > 60 ? geometry_.height - 60 : 1;
    run_until([&] { return assembly_.open && assembly_.y >= 2 && assembly_.y < latest; }, 20000 * kUs,
              "a frame in the block for the commit");
    const uint64_t starts = frame_starts_;
    write_ok(reg::kCommit, 1);
    if (frame_starts_ != starts)
        error("testbench: the COMMIT write met a frame start, so the model cannot tell which frame it applies to");
}

void Bench::soft_reset(unsigned mask, bool wait_done)
{
    const uint64_t epoch = epoch_;
    const uint64_t issued = cycles_[kCore];
    write_ok(kSoftReset, mask);
    if (mask & (kResetVideo | kResetSdram))
        disturb(mask & kResetVideo ? "video reset" : "SDRAM reset");
    if (!wait_done)
        return;

    bool seen_domain = false;
    const double deadline = now_ + 3000 * kUs;
    for (;;) {
        const RegResult status = read(kDomainStatus);
        if (status.status == kStatusOk && ((status.data & mask & 7) != 0 || ((mask & kResetSdram) && !(status.data & 8))))
            seen_domain = true;
        if (status.status == kStatusInReset)
            seen_domain = true;
        const RegResult r = read(kSoftReset);
        if (r.status == kStatusOk && (r.data & mask) == 0)
            break;
        if (now_ > deadline) {
            error("SOFT_RESET " + hex(mask, 1) + " still reads " + hex(r.data) + " (status " +
                  std::to_string(r.status) + ")");
            throw CaseStop("soft reset never finished");
        }
        run_for(2 * kUs);
    }
    if ((mask & kResetSdram) && !seen_domain)
        error("the SDRAM reset and its initialization never showed in DOMAIN_STATUS");
    if ((mask & kResetCore) && epoch_ == epoch)
        error("SOFT_RESET core finished without a block reset on the monitor");

    // The SDRAM must be initialized again before the domain counts as running. The mode bundle has
    // delivered the hold level again by then.
    if (mask & kResetSdram) {
        wait_domains("the SDRAM reset");
        hold_sdram_back(issued, cycles_[kCore] + kWriteTakenCycles);
    }
    note("SOFT_RESET " + hex(mask, 1) + " finished" +
         (seen_domain ? ", reset seen in DOMAIN_STATUS or as status 2" : ", too short to be seen in DOMAIN_STATUS"));
}

// Relayed commands

namespace {

bool timed_write(const std::vector<uint16_t>& words)
{
    return (words[0] >> 12) == 2 && words.size() == 5 &&
           (words[1] == reg::kCommit || words[1] == reg::kControl || words[1] == kHoldRequest);
}

}  // namespace

int Bench::relay(const std::vector<uint16_t>& words)
{
    // Hold a COMMIT, CONTROL or HOLD_REQUEST write, and every command behind it, until the block is inside a
    // frame, as commit_mid_frame does, so that the frame that it applies to is known
    if (timed_write(words) || !held_relays_.empty()) {
        held_relays_.push_back(words);
        release_relays();
        return -1;
    }
    return send_relay(words);
}

int Bench::send_relay(const std::vector<uint16_t>& given)
{
    std::vector<uint16_t> words = given;
    const unsigned op = words[0] >> 12;

    // A probe comes only after the host has waited out its time-out, so every command before it has ended or is cut
    const bool probe =
        op == 4 && words.size() == 4 && words[2] == 1 && (words[1] == kFpgaId || words[1] == kProtocolVersion);
    bool resend = false;
    for (const auto& [id, relayed] : issued_order_)
        resend = resend || (relayed && host_.response(id).command == words && !host_.done(id));
    if (probe || resend) {
        cut_relays(probe ? "the host's resync probe" : "the host's resend of a lost command");
        words_at_link_reset_ = -1;
    }

    // Plant an acknowledgement that frees nothing, so that the result FIFO fills
    if (strip_acks_ && op == 3 && words.size() == 5) {
        words.pop_back();
        words[3] = uint16_t(words[3] & ~1u);
        words = bvm_tb::Ft600Host::with_check(words);
    }
    const int id = host_.relay(words);
    issued_order_.push_back({id, true});

    // A command equal to the bridge's copy is answered from it, so it is not made again
    const bool register_command = (op == 1 && words.size() == 3) || (op == 2 && words.size() == 5);
    if (register_command && words == copy_words_) {
        ++copy_answers_;
        note("relayed " + hex(words[0], 4) + " equals the last register command made, answered from the copy");
    } else if (register_command) {
        const bool write = op == 2;
        const uint16_t addr = words[1];
        const uint32_t data = write ? uint32_t(words[2]) | uint32_t(words[3]) << 16 : 0;
        accesses_[id] = {write, addr, data, epoch_, model_counter(addr), cycles_[kCore], pixels_, frame_starts_};

        // The resend of a lost command may be answered from the copy, made when the first send was
        const auto lost = lost_accesses_.find(words);
        if (lost != lost_accesses_.end()) {
            accesses_[id] = lost->second;
            lost_accesses_.erase(lost);
        }
        if (write && addr == kSoftReset && (data & kResetSdram))
            sdram_resets_.push_back({cycles_[kCore], UINT64_MAX});
    }
    if (op == 4 && words.size() == 4 && words[1] < 0x1000)
        repeats_[id] = {words[1], words[2], epoch_};
    if (op == 5 && words.size() == 7)
        hold_read_begin(id, words[1], uint32_t(words[2]) | uint32_t(words[3]) << 16,
                        uint32_t(words[4]) | uint32_t(words[5]) << 16);
    relayed_.push_back(id);
    return id;
}

// A REG_READ_REPEAT of a block register reads it n times, which steps a data port such as CONTRAST_DATA, so
// the model reads it as often and every pair is compared
void Bench::complete_repeat(int id)
{
    const Repeat repeat = repeats_[id];
    repeats_.erase(id);
    const bvm_tb::Response& response = host_.response(id);
    if (!response.whole() || response.status != kStatusOk || !model_ || repeat.epoch != epoch_)
        return;
    for (size_t i = 0; i < repeat.count && i < response.data.size(); ++i) {
        const RegRead want = model_->reg_read(repeat.addr);
        if (!want.error && response.data[i] != want.data && repeat_reports_++ < 5)
            error("REG_READ_REPEAT of block register " + hex(repeat.addr, 4) + ": read " + std::to_string(i) +
                  " gives " + hex(response.data[i]) + ", model " + hex(want.data));
    }
}

int Bench::hidden_write(uint16_t addr, uint32_t data)
{
    const int id = issue_write(addr, data);
    hidden_.push_back(id);
    issued_order_.push_back({id, false});
    return id;
}

bool Bench::relay_word()
{
    while (!issued_order_.empty() && host_.done(issued_order_.front().first))
        issued_order_.pop_front();
    return issued_order_.empty() || issued_order_.front().second;
}

// Give up every command still open, as the host does at its resync. Whole records of a cut RESULT_READ are
// checked, and the record that it had only in part must come again.
void Bench::cut_relays(const std::string& why)
{
    bool cut = false;
    for (const auto& [id, relayed] : issued_order_) {
        if (host_.done(id))
            continue;
        const bvm_tb::Response& r = host_.response(id);
        if (r.op == 3)
            cut_result_read(r, !btn_);
        if (accesses_.count(id))
            lost_accesses_[r.command] = accesses_[id];
        accesses_.erase(id);
        ++relays_cut_;
        cut = true;
    }
    if (!cut)
        return;
    note(std::to_string(issued_order_.size()) + " command(s) in flight given up at " + why);
    for (const auto& [id, read] : hold_reads_)
        if (read.status == kReadGranted && !host_.done(id))
            hold_readback_end(read.issued, cycles_[kCore], why);
    issued_order_.clear();
    std::deque<int> kept;
    for (int id : relayed_)
        if (host_.done(id))
            kept.push_back(id);
    relayed_ = kept;
    hidden_.clear();
    host_.abandon();
}

// Take a failed check word, lost framing or a cut record's words as the outcome of a fault, because the faults of a
// soak come at random and the host is not told of them
void Bench::tolerate_link_faults(bool on)
{
    link_faults_ = on;
    host_.allow_check_failures(on);
}

void Bench::glitch_ft600_clock(unsigned cycles)
{
    note("FT600 clock stops for " + std::to_string(cycles) + " cycles, unknown to the host");
    ft600_skip_ = cycles;
}

void Bench::release_relays()
{
    const unsigned latest = geometry_.height > 60 ? geometry_.height - 60 : 1;
    while (!held_relays_.empty()) {
        const bool quiet = cycles_[kCore] - last_transfer_cycle_ > 100000;
        if (timed_write(held_relays_.front()) && !quiet && !(assembly_.open && assembly_.y >= 2 && assembly_.y < latest))
            return;
        const std::vector<uint16_t> words = held_relays_.front();
        held_relays_.pop_front();
        send_relay(words);
    }
}

// Check the answers to relayed commands as they end, in the order that the bridge sends them
void Bench::settle_relays()
{
    if (!held_relays_.empty())
        release_relays();
    while (!hidden_.empty() && host_.done(hidden_.front())) {
        complete(hidden_.front());
        hidden_.pop_front();
    }
    while (!relayed_.empty() && host_.done(relayed_.front())) {
        const int id = relayed_.front();
        relayed_.pop_front();
        const bvm_tb::Response& response = host_.response(id);
        if (accesses_.count(id))
            complete(id);
        else if (repeats_.count(id))
            complete_repeat(id);
        else if (response.op == 3) {
            ++relayed_result_reads_;
            process_result(response);
        }
        else if (response.op == 5) {
            clip_read_done(id);
            clip_answers_.push_back(id);
        }
    }
}

// Result stream

void Bench::usb_after_edge()
{
    if (host_.errors().size() != host_errors_seen_) {
        const std::vector<std::string>& errors = host_.errors();
        while (host_errors_seen_ < errors.size())
            error("FT600: " + errors[host_errors_seen_++]);
    }

    // Note the FT600 cycle of each record's first word, for the link-loss check
    if (host_.words_to_host() != words_seen_) {
        words_seen_ = host_.words_to_host();
        if (partly_received_words() == 1)
            first_word_cycle_ = host_.cycle();
    }

    // Give up the open response after the FT600 has taken the word that the bridge drove into the reset edge
    if (cut_due_) {
        cut_due_ = false;
        cut_result_reads();
        result_reads_.clear();
        words_at_link_reset_ = int64_t(host_.words_to_host());
    }

    while (!result_reads_.empty() && host_.done(result_reads_.front())) {
        process_result(host_.response(result_reads_.front()));
        result_reads_.pop_front();
    }
    if (!relayed_.empty() || !held_relays_.empty() || !hidden_.empty())
        settle_relays();
    if (poll_interval_ps_ > 0) {
        if (polling_ && now_ >= next_poll_ps_ && !btn_ && !link_down_ && !host_waits_) {
            result_reads_.push_back(host_.result_read(poll_words_));
            if (last_poll_ps_ >= 0)
                largest_poll_gap_ps_ = std::max(largest_poll_gap_ps_, now_ - last_poll_ps_);
            last_poll_ps_ = now_;
            next_poll_ps_ = now_ + poll_interval_ps_;
            ++polls_;
        }
    } else if (polling_ && result_reads_.empty() && host_.queued_words() == 0 && !btn_ && !link_down_ &&
               !host_waits_) {
        const unsigned span = result_high_ - result_low_ + 1;
        const unsigned words = result_low_ + unsigned(cycles_[kUsb] * 2654435761u % span);
        result_reads_.push_back(host_.result_read(uint16_t(words)));
    }
}

void Bench::set_poll_interval(double ps, uint16_t words, bool after_bursts)
{
    poll_interval_ps_ = ps;
    poll_words_ = words;
    poll_after_bursts_ = after_bursts;
    least_result_space_ = 0x1FFF;
    next_poll_ps_ = now_;
    last_poll_ps_ = -1;
    largest_poll_gap_ps_ = 0;
    polls_ = 0;
}

// USB link loss

void Bench::stop_usb_link()
{
    note("FT600 clock and clk_usb stop, USB PLL lock drops 1 us later");
    stop_ft600_clock();
    clocks_[kUsb].running = false;
    after(1 * kUs, [this] { pll_usb_lock_ = false; });
}

void Bench::stop_ft600_clock()
{
    ft600_running_ = false;
    link_down_ = true;
    cut_result_reads();
    words_at_link_reset_ = int64_t(host_.words_to_host());
    host_waits_ = true;
    quiet_host();

    // Ignore the bridge pins until its reset has been released, because its flops reset only on a clk_usb edge
    host_.set_device_reset(true);
    host_.hold_commands(true);
}

// Stop the FT600 clock for a few cycles while clk_usb runs on and the PLL keeps its lock. The chip and
// the host know nothing of it, so the open response is given up only at the link reset that follows.
void Bench::pause_ft600_clock(unsigned cycles)
{
    note("FT600 clock stops for " + std::to_string(cycles) + " cycles, clk_usb and the USB PLL lock run on");
    ft600_skip_ = cycles;
    cut_at_link_reset_ = true;
    host_waits_ = true;
    quiet_host();

    // The words that the frozen TXE# appears to take are lost, so the frame that they belong to fails its check
    paused_cut_ = true;
    partial_at_pause_ = partly_received_words();
    host_.allow_check_failures(true);
}

// Drop or restore the USB PLL lock with the FT600 clock and clk_usb still running
void Bench::set_pll_usb_lock(bool lock)
{
    note(std::string("USB PLL lock ") + (lock ? "returns" : "drops with the FT600 clock running"));
    pll_usb_lock_ = lock;
    if (!lock) {
        cut_at_link_reset_ = true;
        host_waits_ = true;
        quiet_host();
    }
}

void Bench::stop_usb_pll()
{
    note("USB PLL lock drops and clk_usb stops");
    pll_usb_lock_ = false;
    clocks_[kUsb].running = false;
}

void Bench::start_usb_link()
{
    note("FT600 clock restarts, USB PLL lock returns 10 us later");
    ft600_running_ = true;
    Clock& usb = clocks_[kUsb];
    if (!usb.running) {
        usb.running = true;
        usb.next_ps = now_ + usb.half_ps;
    }
    after(10 * kUs, [this] {
        pll_usb_lock_ = true;
        after(1 * kUs, [this] {
            host_.abandon();
            result_reads_.clear();
            host_.set_device_reset(false);
            host_.hold_commands(false);
            link_down_ = false;
            note("FT600 clock and USB PLL back, host starts again with no command open");
        });
    });
}

// Follow the host procedure of a link loss: flush the host side only, so that the FT600 keeps whatever it holds,
// then probe, again after every time-out, until a whole response with a good check word arrives. The probe is
// the resend of a REG_READ or REG_WRITE whose response was lost, or otherwise a REG_READ_REPEAT of FPGA_ID, which
// the bridge never answers from its copy.
unsigned Bench::resync(const std::string& after, int lost, uint16_t probe_address)
{
    constexpr double kAttemptPs = 20 * kUs;
    constexpr unsigned kAttempts = 40;

    if (!result_reads_.empty()) {
        cut_result_reads();
        result_reads_.clear();
    }
    // Another host served through the pipes goes on after a reset as it sees fit
    if (words_at_link_reset_ >= 0 && host_.words_to_host() != uint64_t(words_at_link_reset_) && !link_faults_)
        error(std::to_string(host_.words_to_host() - uint64_t(words_at_link_reset_)) +
              " word(s) reached the host after the reset cut its open commands, before " + after);
    words_at_link_reset_ = -1;
    cut_at_link_reset_ = false;
    host_.abandon();

    // The link reset cuts a read-back of the held slot, which then no longer holds back a new number
    for (const auto& [id, read] : hold_reads_)
        if (read.status == kReadGranted)
            hold_readback_end(read.issued, cycles_[kCore], "the link reset before " + after);
    hold_reads_.clear();

    const bool resend = lost >= 0 && (host_.response(lost).op == 1 || host_.response(lost).op == 2);
    unsigned missed = 0;
    int id = -1;
    for (;;) {
        // Time out only an attempt of which no word has come back, and let a slow answer finish
        if (resend) {
            id = host_.resend(lost);
            if (accesses_.count(lost))
                accesses_[id] = accesses_[lost];
        } else {
            id = host_.reg_read_repeat(probe_address, 1);
        }
        const double deadline = now_ + kAttemptPs;
        while (!host_.done(id) && (now_ < deadline || (host_.response(id).words != 0 && now_ < deadline + kAttemptPs)))
            step();
        // The bridge takes the core as in reset until its synchronizer has seen the real level
        const bool in_reset = host_.response(id).status == kStatusInReset && probe_address == kProtocolVersion;
        if (host_.response(id).whole() && !in_reset)
            break;
        accesses_.erase(id);
        if (in_reset)
            run_for(5 * kUs);
        if (++missed == kAttempts) {
            error("no whole answer to the resync probe in " + std::to_string(kAttempts) + " attempts after " + after);
            throw CaseStop("host never back in step after " + after);
        }
        host_.abandon();
    }
    host_waits_ = false;
    paused_cut_ = false;
    host_.allow_check_failures(link_faults_);
    host_.configure(host_config_);

    // The answer to a resend is the answer of the lost command, made exactly once
    const bvm_tb::Response& response = host_.response(id);
    if (resend) {
        accesses_.erase(lost);
        if (accesses_.count(id))
            complete(id);
    } else {
        const std::string name = probe_address == kProtocolVersion ? "PROTOCOL_VERSION" : "FPGA_ID";
        const uint32_t want = probe_address == kProtocolVersion ? kProtocolVersionValue : kFpgaIdValue;
        const uint32_t got = response.data.empty() ? 0 : response.data[0];
        if (response.status == kStatusOk && got != want)
            error(name + " reads " + hex(got) + " in the resync after " + after + ", expected " + hex(want));
        else if (response.status != kStatusOk && response.status != kStatusInReset)
            error(name + " answered with status " + std::to_string(response.status) + " in the resync after " + after);
        if (probe_address == kProtocolVersion && got != want)
            throw CaseStop("a device of another protocol version");
    }
    note("host back in step after " + after + ", " + std::to_string(missed) + " probe(s) unanswered" +
         (resend ? ", the lost command sent again" : ""));
    return missed;
}

// Open the link as a new host process does, with PROTOCOL_VERSION as the probe and then FPGA_ID
void Bench::open_link(const std::string& after)
{
    resync(after, -1, kProtocolVersion);
    read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID after " + after);
}

void Bench::configure_host(const bvm_tb::Ft600Config& config)
{
    host_config_ = config;
    if (host_waits_)
        quiet_host();
    else
        host_.configure(config);
}

// The FT600 model may raise RXF# between any two words, where the chip does so only between USB
// packets. Switch the gaps off until the host is back in step, so that the bridge's drain after a
// reset cannot end inside a command, which the host protocol rules out by keeping a command in one packet.
void Bench::quiet_host()
{
    bvm_tb::Ft600Config quiet = host_config_;
    quiet.rxf_gap_percent = 0;
    host_.configure(quiet);
}

// Words of a record that the open RESULT_READ has only partly received, counting its frame mark
unsigned Bench::partly_received_words() const
{
    if (result_reads_.empty())
        return 0;
    const bvm_tb::Response& r = host_.response(result_reads_.front());
    if (r.done || r.words == 0)
        return 0;
    unsigned consumed = 2;
    for (const bvm_tb::ResultRecord& record : r.records) {
        if (!record.complete || !record.check_ok)
            break;
        consumed += 3 + 2 * (record.words[0] & 0xFFF);
    }
    return r.words > consumed ? r.words - consumed : 0;
}

// Check the whole records of a RESULT_READ cut by the link loss. The record that the host had
// only partly received must be the model's next record, and it is either lost or sent again.
void Bench::cut_result_reads()
{
    if (!result_reads_.empty())
        cut_result_read(host_.response(result_reads_.front()));
}

void Bench::cut_result_read(const bvm_tb::Response& r, bool resent)
{
    unsigned partial = 0;
    if (!r.done && r.words != 0) {
        unsigned consumed = 2;
        for (const bvm_tb::ResultRecord& record : r.records) {
            if (!record.complete || !record.check_ok)
                break;
            consumed += 3 + 2 * (record.words[0] & 0xFFF);
        }
        partial = r.words > consumed ? r.words - consumed : 0;
    }

    // A hole left by a short clock stop can follow a whole record without a frame mark, so count the records
    // that passed their check word rather than assume that the last one is the cut one
    size_t whole = 0;
    while (whole < r.records.size() && r.records[whole].complete && r.records[whole].check_ok)
        ++whole;
    for (size_t i = 0; i < whole; ++i)
        check_record(r.records[i]);

    // A board reset loses the record for good, under the old epoch
    if (partial != 0 && !resent) {
        note("the board reset cut a record that the host had in part");
    } else if (partial != 0) {
        // Copies of records that the host already has leave no trace in the response but its word count, so a
        // part of a record with nothing new to come from the model is taken as a copy
        if (expected_.empty()) {
            note("the host had part of a record when the link dropped, a copy, because the model has sent no other");
        } else {
            const Record& want = expected_.front().record;
            if (whole < r.records.size()) {
                // A short clock stop leaves a hole in the words, so compare only those that came before it
                const std::vector<uint32_t>& got = r.records[whole].words;
                for (size_t i = 0; i + 1 < got.size() && i < want.words.size(); ++i)
                    if (got[i] != want.words[i] && !link_faults_ && (!paused_cut_ || 4 + 2 * i <= partial_at_pause_))
                        error("word " + std::to_string(i) + " of the record cut by the link loss is " + hex(got[i]) +
                              ", the model's next record has " + hex(want.words[i]));
            }
            link_cut_open_ = true;
            const bool sequence_known = whole < r.records.size() && partial >= 2 && !link_faults_ &&
                                        (!paused_cut_ || partial_at_pause_ >= 2);
            link_cut_sequence_ = sequence_known ? r.records[whole].sequence : next_sequence_;
            link_cut_after_ = host_.cycle() - first_word_cycle_;
            note("link dropped after " + std::to_string(partial) + " words of " + describe(want) + " (sequence " +
                 std::to_string(link_cut_sequence_) + "), " + std::to_string(link_cut_after_) +
                 " FT600 cycles after its first word, which the host gives up");
        }
        ++link_losses_;
    }
    note("RESULT_READ cut by the link loss with " + std::to_string(r.words) + " words in, " +
         std::to_string(whole) + " whole record(s) checked");
}

void Bench::process_result(const bvm_tb::Response& response)
{
    if (response.status == kStatusAckRefused)
        ++refused_acks_;
    else if (response.status != kStatusOk)
        error("RESULT_READ answered with status " + std::to_string(response.status));
    for (const bvm_tb::ResultRecord& record : response.records)
        check_record(record);
}

void Bench::check_record(const bvm_tb::ResultRecord& record)
{
    ++records_received_;
    if (options_.plant == "sequence" && records_received_ == 3)
        return;
    if (options_.plant == "link" && link_losses_ != 0 && !link_plant_used_) {
        link_plant_used_ = true;
        return;
    }
    const Record got{record.words};

    // After a link loss in a record, the next RESULT_READ sends that record again, and the host keeps it once
    if (link_cut_open_) {
        link_cut_open_ = false;
        const std::string cut = "record " + std::to_string(link_cut_sequence_) + " cut by the link loss " +
                                std::to_string(link_cut_after_) + " FT600 cycles after its first word";
        if (record.sequence != link_cut_sequence_) {
            error("sequence " + std::to_string(record.sequence) + " after the " + cut +
                  ", expected that record again");
            if (uint16_t(record.sequence - link_cut_sequence_) < 32768)
                ++link_records_lost_;
        } else {
            ++link_resends_;
            note(cut + " comes again whole");
        }
    }

    // Sequence numbers run on except where a core reset cut a record
    if (!have_sequence_) {
        if (record.sequence != 0)
            error("first record after power-up has sequence " + std::to_string(record.sequence) + ", expected 0");
    } else if (record.sequence != next_sequence_) {
        const unsigned gap = uint16_t(record.sequence - next_sequence_);
        if (gap <= pending_cuts_) {
            pending_cuts_ -= gap;
            cuts_seen_ += gap;
            note("sequence gap " + std::to_string(next_sequence_) + " to " + std::to_string(record.sequence) +
                 ", where a core reset cut a record");
        } else {
            error("sequence gap " + std::to_string(next_sequence_) + " to " + std::to_string(record.sequence) +
                  " with " + std::to_string(pending_cuts_) + " record(s) cut by a core reset");
            pending_cuts_ = 0;
        }
    }
    have_sequence_ = true;
    next_sequence_ = uint16_t(record.sequence + 1);

    if (expected_.empty()) {
        error("host received " + describe(got) + " (sequence " + std::to_string(record.sequence) +
              "), which the model never sent");
        return;
    }
    if (drops_allowed_)
        skip_dropped(got);
    if (expected_.empty()) {
        error("host received " + describe(got) + " (sequence " + std::to_string(record.sequence) +
              "), which the model never sent or the block dropped");
        return;
    }
    Expected want = expected_.front();
    expected_.pop_front();
    if (options_.plant == "record" && want.record.header().type == kTypeFrame)
        want.record.words.back() ^= 1;

    // A frame record flags the map records of its frame that the block dropped
    if (drops_allowed_ && want.record.header().type == kTypeFrame) {
        const auto dropped = dropped_maps_.find(want.record.words[1]);
        if (dropped != dropped_maps_.end()) {
            want.record.words[2] |= dropped->second;
            ++flagged_frames_;
            dropped_maps_.erase(dropped);
        }
    }

    if (want.record.header().type == kTypeFrame)
        ++frame_records_;
    if (got != want.record) {
        std::ostringstream text;
        text << "record " << records_received_ << " (sequence " << record.sequence << "), " << describe(want.record)
             << " sent by the model at core cycle " << want.core_cycle << ", differs: " << got.words.size()
             << " words from the design, " << want.record.words.size() << " from the model;";
        int shown = 0;
        for (size_t i = 0; i < std::max(got.words.size(), want.record.words.size()) && shown < 4; ++i) {
            const bool have_got = i < got.words.size(), have_want = i < want.record.words.size();
            if (have_got && have_want && got.words[i] == want.record.words[i])
                continue;
            text << " word " << i << " (" << field_name(want.record, std::min(i, want.record.words.size() - 1))
                 << ") model " << (have_want ? hex(want.record.words[i]) : "none") << " design "
                 << (have_got ? hex(got.words[i]) : "none") << ";";
            ++shown;
        }
        error(text.str());
        return;
    }
    matched_headers_.push_back(got.header());
    matched_records_.push_back(got);
    matched_starts_.push_back(want.start);
    matched_sequences_.push_back(record.sequence);
    hold_record(got, want);
    check_restart(got, want);
    check_persistence(got, want);
    if (want.record.header().type == kTypeFrame) {
        check_generation(got, want);
        const RecordHeader h = got.header();
        last_generation_ = h.generation;
        note("frame " + std::to_string(h.frame_number) + " records match the model (generation " +
             std::to_string(h.generation) + ", slot " + std::to_string(h.slot) + ", score " +
             std::to_string(got.words[kFrameScoreWord]) + ", second score " +
             std::to_string(got.words[kFrameScore2Word]) + ", restart " + std::to_string(h.restarted()) + ")");
    }
}

// Take the model's records that come before the one received, of its own frame or of an earlier one, as dropped
void Bench::skip_dropped(const Record& got)
{
    if (got.words.size() < kHeaderWords)
        return;
    const RecordHeader h = got.header();
    while (!expected_.empty()) {
        const Expected& front = expected_.front();
        const RecordHeader w = front.record.header();
        if (w.type == h.type && w.scale == h.scale && w.frame_number == h.frame_number)
            return;
        if (front.epoch != epoch_ || w.frame_number > h.frame_number)
            return;
        if (w.type == kTypeMap && w.scale < unsigned(kScales))
            dropped_maps_[w.frame_number] |= uint8_t(1u << w.scale);
        else
            dropped_maps_.erase(w.frame_number);
        ++drops_seen_;
        note("the block dropped " + describe(front.record) + ", as the host sees it");
        expected_.pop_front();
    }
}

// Compare the record's restart flag with the one derived at its frame start
void Bench::check_restart(const Record& got, const Expected& want)
{
    const RecordHeader h = got.header();
    if (want.start < 0) {
        error(describe(got) + " came from no frame start that the testbench saw taken");
        return;
    }
    const FrameStart& start = starts_[size_t(want.start)];
    if (start.restart < 0)
        return;
    bool expect = start.restart == 1;
    if (options_.plant == "restart")
        expect = !expect;
    if (h.restarted() != expect)
        error(describe(got) + " has the restart flag " + (h.restarted() ? "set" : "clear") + ", but " +
              describe_start(start));
    if (h.type == kTypeFrame) {
        ++frame_records_checked_;
        ++(expect ? restarts_set_ : restarts_clear_);
    }
}

// Check every persistence count of a map record against the rule, from the previous frame's map
// record where the host has it and from the chain length that the testbench counts
void Bench::check_persistence(const Record& got, const Expected& want)
{
    const RecordHeader h = got.header();
    if (h.type != kTypeMap || h.scale >= unsigned(kScales) || got.words.size() < kHeaderWords)
        return;
    MapMemory& last = last_map_[h.scale];
    const size_t entries = got.words.size() - kHeaderWords;
    const bool restarted = h.restarted();
    const bool follows = !restarted && last.valid && last.epoch == want.epoch && last.frame + 1 == h.frame_number &&
                         last.counts.size() == entries;
    const unsigned chain = want.start >= 0 ? std::min(255u, starts_[size_t(want.start)].chain) : 0;
    const unsigned nbx = std::max(1u, unsigned(h.low));
    std::vector<uint8_t> counts(entries);
    for (size_t i = 0; i < entries; ++i) {
        uint32_t word = got.words[kHeaderWords + i];
        if (options_.plant == "count" && i == entries / 2 && map_records_checked_ == 7)
            word += 0x100;
        const unsigned count = word >> 8 & 0xFF, vis = word & 0xFF;
        counts[i] = uint8_t(count);

        // Exact where the rule gives the count, else at least one while the block counts
        int expect = -1;
        if (vis < want.threshold)
            expect = 0;
        else if (restarted)
            expect = 1;
        else if (follows)
            expect = int(std::min(255u, last.counts[i] + 1u));
        else if (want.threshold == 0 && chain != 0)
            expect = int(chain);
        bool good = expect >= 0 ? count == unsigned(expect) : count >= 1;
        if (chain != 0 && (count > chain || (want.threshold == 0 && count != chain)))
            good = false;
        if (!good && persistence_reports_++ < 5)
            error(describe(got) + ", block (" + std::to_string(i % nbx) + ", " + std::to_string(i / nbx) +
                  "): persistence count " + std::to_string(count) + " with max_vis " + std::to_string(vis) +
                  " and threshold " + std::to_string(want.threshold) + ", the rule gives " +
                  (expect >= 0 ? std::to_string(expect) : std::string("at least 1")) +
                  (chain != 0 ? " in a chain of " + std::to_string(chain) + " frame(s)" : std::string()) +
                  (restarted ? " (restarted)" : follows ? " after " + std::to_string(last.counts[i]) : ""));
        ++entries_checked_;
        entries_counting_ += count >= 2;
        largest_count_ = std::max(largest_count_, count);
    }
    last = {true, want.epoch, h.frame_number, counts};
    ++map_records_checked_;
}

std::string Bench::comparison_summary() const
{
    std::ostringstream text;
    text << matched_records_.size() << " records equal to the model (" << frame_records_checked_ << " frame, "
         << map_records_checked_ << " map); restart flag as derived in " << frame_records_checked_
         << " frames (set in " << restarts_set_ << ", clear in " << restarts_clear_ << "); " << entries_checked_
         << " persistence counts checked by rule, " << entries_counting_ << " of 2 or more, largest "
         << largest_count_ << "; " << starts_.size() << " frame starts derived, " << undecided_ << " undecidable";
    return text.str();
}

// Score the frame again with the parameters of the generation that its record names
void Bench::check_generation(const Record& got, const Expected& expected)
{
    if (!expected.frame || expected.epoch != epoch_)
        return;
    const RecordHeader h = got.header();
    auto it = generations_.find(h.generation);
    if (it == generations_.end()) {
        error("frame record names generation " + std::to_string(h.generation) + ", which was never committed");
        return;
    }
    const Params& params = it->second;
    FrameScorer scorer;
    const uint8_t enabled = params.scale_enable & scales_built_;
    const FrameScore score = scorer.score(*expected.frame, params, enabled, enabled);
    const FrameIdentity id{h.frame_number, h.generation, h.attempt, h.slot};
    if (frame_record(id, h.flags, params.width, params.height, score) != got)
        error("frame record of frame " + std::to_string(h.frame_number) +
              " differs from a model run with the parameters of generation " + std::to_string(h.generation));
}

void Bench::wait_records(unsigned count, const std::string& what)
{
    const double frame_ps = 1e12 / 148.5e6 * geometry_.line_total * geometry_.frame_lines;
    const unsigned more = count > frame_records_ ? count - frame_records_ : 0;
    run_until([&] { return frame_records_ >= count; }, (more + 2) * 4 * frame_ps + 2000 * kUs, what);
}

void Bench::drain(const std::string& what)
{
    // Wait for every record that the model has sent so far
    const uint64_t epoch = epoch_;
    const size_t index = epoch_emitted_;
    run_until(
        [&] {
            return expected_.empty() || expected_.front().epoch > epoch ||
                   (expected_.front().epoch == epoch && expected_.front().index >= index);
        },
        6000 * kUs, what);
}

// Pixel port

void Bench::core_sample()
{
    const bool rst = top_->mon_block_rst;
    if (rst && !block_rst_) {
        if (!core_reset_judged_ && top_->btn_rst_n && top_->pll_sys_lock)
            error("core reset asserted away from a clk_ref edge, so the enables of the registers that outlive it "
                  "were not judged");
        core_reset_judged_ = false;
        on_block_reset();
    }
    if (!rst && block_rst_)
        on_block_release();
    block_rst_ = rst;

    if (rst) {
        if (top_->mon_pix_ready)
            error("pix_ready high while the block is in reset");
    } else if (top_->mon_pix_valid && top_->mon_pix_ready) {
        last_transfer_cycle_ = cycles_[kCore];
        take_pixel({uint16_t(top_->mon_pix_code), bool(top_->mon_pix_sof), bool(top_->mon_pix_eol),
                    bool(top_->mon_pix_abort), uint16_t(top_->mon_pix_tag)});
    }

    if (!probe_rst_)
        return;
    const bool probe_rst = *probe_rst_;
    if (*probe_psel_ && !*probe_penable_)
        last_select_cycle_ = cycles_[kCore];
    if (*probe_psel_) {
        if (probe_rst && *probe_penable_ && *probe_pready_)
            ++apb_in_reset_;
        if (!probe_rst && await_first_access_) {
            first_access_gaps_.push_back(cycles_[kCore] - last_release_cycle_);
            await_first_access_ = false;
        }
    }
    if (!probe_rst && *probe_res_valid_ && *probe_res_ready_) {
        if (*probe_res_sor_) {
            if (last_sor_cycle_ < last_eof_cycle_)
                record_delay_ = cycles_[kCore] - last_eof_cycle_;
            record_open_ = true;
            record_open_cycle_ = cycles_[kCore];
            last_sor_cycle_ = cycles_[kCore];
        }

        // Name each record by its header and frame number, so that a frame record's end is the design's own
        if (*probe_res_sor_)
            port_word_ = 0;
        if (port_word_ == 0) {
            port_type_ = *probe_res_data_ >> 16 & 0xF;
            if (port_type_ == kTypeFrame)
                frame_record_start_cycle_ = cycles_[kCore];
        } else if (port_word_ == 1)
            port_frame_ = *probe_res_data_;
        ++port_word_;
        if (*probe_res_eor_) {
            record_open_ = false;
            ++records_done_;
            if (port_type_ == kTypeFrame)
                frame_record_end_cycle_ = cycles_[kCore];
            if (port_type_ == kTypeFrame && port_word_ > 2)
                hold_port_end(port_frame_, cycles_[kCore]);

            // Poll just after the first record of a burst, so that the rest of the burst waits a whole interval
            if (poll_after_bursts_ && cycles_[kCore] - last_port_eor_cycle_ > 50000)
                next_poll_ps_ = std::min(next_poll_ps_, now_ + 1 * kUs);
            last_port_eor_cycle_ = cycles_[kCore];
        }
    }
    if (!probe_rst)
        least_result_space_ = std::min(least_result_space_, unsigned(*probe_res_space_ & 0x1FFF));
}

void Bench::on_block_reset()
{
    hold_block_reset();
    last_reset_cycle_ = cycles_[kCore];
    last_reset_usb_cycle_ = host_.cycle();

    // Records the block had not finished writing are gone, and a cut one leaves a sequence gap
    for (auto it = expected_.begin(); it != expected_.end();) {
        if (it->epoch == epoch_ && it->index >= records_done_)
            it = expected_.erase(it);
        else
            ++it;
    }
    if (record_open_) {
        ++pending_cuts_;
        ++cut_at_reset_;
        note("core reset cut a record that the block started at core cycle " + std::to_string(record_open_cycle_));
    }
    record_open_ = false;
    records_done_ = 0;
    ++epoch_;
    epoch_emitted_ = 0;
    if (assembly_.open)
        note("core reset in row " + std::to_string(assembly_.y) + " of a frame");
    assembly_.open = false;
    await_first_access_ = false;

    // The block starts a new chain with its registers at their reset values
    block_restart_ = true;
    block_reason_ = "block reset";
    block_enable_ = true;
    block_open_ = false;
    commit_armed_ = false;
    format_shadow_ = format_active_ = 0x04380780;
    chain_ = 0;

    if (model_) {
        model_->reset();
        generations_.clear();
        generations_[0] = model_->active();
        model_generation_ = 0;
    }
}

void Bench::on_block_release()
{
    last_release_cycle_ = cycles_[kCore];
    await_first_access_ = true;
}

void Bench::take_pixel(Transfer t)
{
    ++pixels_;
    if (t.sof && !t.abort) {
        derive_start(t);
        pixels_in_frame_ = 0;
        hold_grant(size_t(last_start_));
    }
    const size_t whole = processed_.size();
    assemble(t);
    if (!t.abort) {
        ++pixels_in_frame_;
        hold_pixel_milestones();
    }

    // Follow the block's own frame, which ends at its last pixel or is discarded by an abort or a broken line
    if (block_open_ && !assembly_.open) {
        block_open_ = false;
        if (processed_.size() == whole) {
            block_restart_ = true;
            block_reason_ = "discarded frame";
        }
    }
    feed_model(t);
}

int Bench::marked_source(uint16_t code) const
{
    for (auto it = sources_.rbegin(); it != sources_.rend(); ++it)
        if (source_marker(it->first) == code)
            return it->first + (options_.plant == "marker" ? 1 : 0);
    return -1;
}

std::string Bench::describe_start(const FrameStart& start) const
{
    std::string text = "source frame " + std::to_string(start.source) + " (" + tag_name(start.tag) + ") at core cycle " +
                       std::to_string(start.cycle);
    if (!start.taken)
        return text + ", dropped while CONTROL.enable is 0";
    text += ", restart derived as " + (start.restart < 0 ? std::string("undecided") : std::to_string(start.restart));
    text += " (speed bridge " + (start.bridge < 0 ? std::string("undecided") : std::to_string(start.bridge)) + ": " +
            start.bridge_rule + "; block " + std::to_string(start.block) + ": " + start.block_rule + ")";
    return text;
}

// Derive the restart of a frame start from the frames sent, the host's own writes and the frame-store rules
void Bench::derive_start(Transfer& t)
{
    FrameStart start;
    if (self_addressed_) {
        // The first pixel of a self-addressed frame is always 64, so name it by the id in the slot under read
        uint32_t id = 0, address = 0;
        if (bfm::decode_word(sdram_.peek(uint32_t(t.tag & 0x1F) * kSlotWords), id, address) && address == 0)
            for (auto it = sources_.rbegin(); it != sources_.rend() && start.source < 0; ++it)
                if (self_addressed_id(it->first) == id)
                    start.source = it->first + (options_.plant == "marker" ? 1 : 0);
    } else {
        start.source = marked_source(t.code);
    }
    start.tag = t.tag;
    start.cycle = cycles_[kCore];
    start.epoch = epoch_;
    start.numbering = numbering_;
    for (const Window& reset : sdram_resets_)
        start.sdram_resets += reset.low <= cycles_[kCore];
    start.taken = block_enable_;
    start.bridge = bridge_restart(start, start.bridge_rule);

    if (!start.taken) {
        // The restart of a dropped start is held until the next start that the block takes
        block_restart_ = true;
        block_reason_ = "frame start dropped while CONTROL.enable is 0";
    } else {
        start.block = block_restart_ || commit_armed_;
        start.block_rule = block_restart_ ? block_reason_ : commit_armed_ ? "commit applied" : "no block event";
        if (block_restart_ && commit_armed_)
            start.block_rule += " and commit applied";
        start.restart = start.block ? 1 : start.bridge;
        if (start.restart < 0) {
            ++undecided_;
            error("undecidable restart: " + describe_start(start));
        }
        start.chain = start.restart == 1 ? 1 : start.restart == 0 && chain_ != 0 ? chain_ + 1 : 0;
        chain_ = start.chain;
        if (commit_armed_)
            format_active_ = format_shadow_;
        block_restart_ = false;
        commit_armed_ = false;
        block_open_ = true;

        // A frame of another size than FORMAT is discarded at its first line end
        if (format_active_ != frame_format(start.source)) {
            block_open_ = false;
            block_restart_ = true;
            block_reason_ = "discarded frame of another size than FORMAT";
        }
        last_taken_ = int(starts_.size());
    }
    t.restart = start.bridge == 1;
    last_start_ = int(starts_.size());
    starts_.push_back(start);
}

// Expected restart bit of a grant (1 or 0), or -1 where the frame-store rules leave it open
int Bench::bridge_restart(const FrameStart& c, std::string& rule) const
{
    if (last_start_ < 0) {
        rule = "first frame start";
        return 1;
    }
    const FrameStart& p = starts_[size_t(last_start_)];
    if (c.sdram_resets != p.sdram_resets) {
        rule = "SDRAM-domain reset since the last grant";
        return 1;
    }
    for (const Window& reset : sdram_resets_)
        if (reset.low <= p.cycle && p.cycle <= reset.high) {
            rule = "the last grant met an SDRAM-domain reset";
            return -1;
        }

    // Clip: slot 0 starts every pass and attempt, and a later slot follows the one before it
    if ((c.tag >> 8) != 0) {
        if ((c.tag & 0xFF) == 0) {
            rule = "clip slot 0";
            return 1;
        }
        if ((p.tag >> 8) == 0 || p.tag + 1 != c.tag) {
            rule = "last grant was " + tag_name(p.tag);
            return 1;
        }
        rule = "next slot after " + tag_name(p.tag);
        return 0;
    }

    // Continuous: the next stored frame, with no cut and no change of mode between the two stores
    if ((p.tag >> 8) != 0) {
        rule = "last grant was " + tag_name(p.tag);
        return 1;
    }
    if (c.source < 0 || p.source < 0) {
        rule = "source frame not named by its first pixel";
        return -1;
    }
    const std::string pair = "source frame " + std::to_string(c.source) + " after " + std::to_string(p.source);
    if (c.source - p.source != 3) {
        const bool skip = c.source > p.source && (c.source - p.source) % 3 == 0;
        rule = pair + (skip ? ", a stored frame skipped" : ", the store count restarted");
        return 1;
    }
    for (int g : cut_frames_)
        if (g > p.source && g <= c.source) {
            rule = pair + ", capture cut in source frame " + std::to_string(g);
            return 1;
        }
    const int64_t sp = source_start(p.source), sc = source_start(c.source), ec = source_end(c.source);
    if (sp < 0 || sc < 0 || ec < 0) {
        rule = pair + ", capture times not kept";
        return -1;
    }
    const uint64_t decided_p = uint64_t(sp) + kStoreDecisionCycles;
    const uint64_t decided_c = uint64_t(sc) + kStoreDecisionCycles;
    const uint64_t published = uint64_t(ec) + kPublishCycles;
    std::string open;
    for (const StoreEvent& e : store_events_) {
        if (e.kind == StoreKind::kEnter || e.high < uint64_t(sp))
            continue;

        // P was stored whole, so a cut at its start came before its store. A change of mode there
        // leaves P in a later session only if continuous mode was entered again before P's store.
        if (e.low <= decided_p) {
            if (e.kind == StoreKind::kCut)
                continue;
            bool entered = false;
            for (const StoreEvent& other : store_events_)
                entered = entered || (other.kind == StoreKind::kEnter && other.high >= e.low && other.low <= decided_p);
            if (!entered) {
                rule = pair + ", " + e.what + " after the first store";
                return 1;
            }
            open = e.what + " at the store of source frame " + std::to_string(p.source);
            continue;
        }

        // C was stored whole and granted, so a cut came before its store or after it was published,
        // and a change of mode before its store or after its grant
        if (e.kind == StoreKind::kCut) {
            if (e.high < published) {
                rule = pair + ", " + e.what + " between the stores";
                return 1;
            }
            if (e.low > uint64_t(sc))
                continue;
        } else {
            if (e.high < uint64_t(sc)) {
                rule = pair + ", " + e.what + " between the stores";
                return 1;
            }
            if (e.low > decided_c)
                continue;
        }
        open = e.what + " at the store of source frame " + std::to_string(c.source);
    }
    if (!open.empty()) {
        rule = pair + ", " + open;
        return -1;
    }
    rule = pair + ", the next stored frame";
    return 0;
}

// Follow the block registers that decide a restart, in the cycle that the host has the answer
void Bench::block_write_done(uint16_t addr, uint32_t data, const RegResult& got, uint64_t issued, uint64_t pixels,
                             uint64_t starts)
{
    if (got.status != kStatusOk)
        return;
    const std::string window = " between core cycles " + std::to_string(issued) + " and " + std::to_string(cycles_[kCore]);
    if (addr == reg::kFormat) {
        format_shadow_ = data;
    } else if (addr == reg::kCommit && (data & 1)) {
        if (frame_starts_ != starts) {
            ++undecided_;
            error("undecidable restart: a frame start met a COMMIT write" + window);
        }
        commit_armed_ = true;
    } else if (addr == reg::kControl && bool(data & 1) != block_enable_) {
        const bool enable = data & 1;
        if (frame_starts_ != starts) {
            ++undecided_;
            error(std::string("undecidable restart: a frame start met a CONTROL write that ") +
                  (enable ? "sets" : "clears") + " enable" + window);
        }
        if (!enable && block_open_) {
            if (pixels_ != pixels) {
                ++undecided_;
                error("undecidable restart: pixels of a frame met a CONTROL write that clears enable" + window);
            }
            block_open_ = false;
            block_restart_ = true;
            block_reason_ = "frame discarded by clearing CONTROL.enable";
        }
        block_enable_ = enable;
    }
}

void Bench::feed_model(const Transfer& t)
{
    if (!model_) {
        early_.push_back(t);
        return;
    }
    const uint64_t finished = model_->frames_finished();
    model_->pixel(t.code, t.sof, t.eol, t.abort, t.tag, t.restart);
    if (model_->generation() != model_generation_) {
        model_generation_ = model_->generation();
        generations_[model_generation_] = model_->active();
        last_swap_cycle_ = cycles_[kCore];
    }
    std::vector<Record> records = model_->take_records();
    std::shared_ptr<Image> frame;
    if (model_->frames_finished() != finished)
        frame = std::make_shared<Image>(model_->last_frame());
    for (Record& record : records) {
        const auto params = generations_.find(record.header().generation);
        const uint8_t threshold = params == generations_.end() ? 0 : params->second.persist_threshold;
        expected_.push_back({std::move(record), epoch_, epoch_emitted_++, cycles_[kCore], frame, last_taken_, threshold});
    }
    if (!records.empty() && !port_ends_.empty())
        resolve_port_ends();
}

// Size of a source frame as FORMAT holds it, or of the current format for a frame not named
uint32_t Bench::frame_format(int source) const
{
    const std::shared_ptr<Image> image = source >= 0 ? source_image(source) : nullptr;
    return image ? image->height << 16 | image->width : geometry_.height << 16 | geometry_.width;
}

void Bench::assemble(const Transfer& t)
{
    Assembly& a = assembly_;
    const int source = last_start_ >= 0 ? starts_[size_t(last_start_)].source : -1;

    // Report a run of pixels outside a frame once, with its length when it ends
    if ((t.abort || t.sof) && stray_pixels_ != 0) {
        note(std::to_string(stray_pixels_) + " pixel(s) outside a frame");
        stray_pixels_ = 0;
    }
    if (t.abort) {
        if (a.open)
            note("abort on the pixel port in row " + std::to_string(a.y) + ", frame discarded");
        a.open = false;
        return;
    }
    if (t.sof) {
        if (a.open)
            error("frame start in row " + std::to_string(a.y) + " of an open frame, with no abort before it");

        // Take the size of the source frame that the start names, because the feed can change size between frames
        const uint32_t format = frame_format(source);
        a.open = true;
        a.x = 0;
        a.y = 0;
        a.width = format & 0xFFFF;
        a.height = format >> 16;
        a.tag = t.tag;
        a.sof_cycle = cycles_[kCore];
        a.image = Image(a.width, a.height);
        ++frame_starts_;
    } else if (!a.open) {
        if (stray_pixels_++ == 0)
            error("pixel outside a frame on the pixel port");
        return;
    }
    const bool last_column = a.x + 1 == a.width;
    if (t.eol != last_column) {
        error("line end flag " + std::to_string(t.eol) + " at column " + std::to_string(a.x) + " of row " +
              std::to_string(a.y) + " of source frame " + std::to_string(source) + ", width " +
              std::to_string(a.width));
        a.open = false;
        return;
    }
    a.image.at(a.x, a.y) = t.code;
    if (!last_column) {
        ++a.x;
        return;
    }
    a.x = 0;
    if (++a.y == a.height) {
        a.open = false;
        last_eof_cycle_ = cycles_[kCore];
        whole_frame(a);
    }
}

void Bench::whole_frame(const Assembly& frame)
{
    // A clip replays older frames, so search every frame still kept
    const uint8_t slot = uint8_t(frame.tag & 0x1F), attempt = uint8_t(frame.tag >> 8);
    const bool clip = slot < kRingBase;

    // Undo a planted block-read fault, which the block must have seen, before the frame is named
    Image corrected;
    const Image* delivered = &frame.image;
    if (fault_flip_ != 0 && slot == fault_slot_ && 3 * size_t(fault_word_) + 2 < frame.image.pixels.size()) {
        corrected = frame.image;
        for (unsigned k = 0; k < 3; ++k)
            corrected.pixels[3 * size_t(fault_word_) + k] ^= uint16_t(fault_flip_ >> (10 * k) & 0x3FF);
        delivered = &corrected;
        ++faulty_frames_seen_;
        if (last_start_ >= 0) {
            starts_[size_t(last_start_)].fault_word = fault_word_;
            starts_[size_t(last_start_)].fault_flip = fault_flip_;
        }
        note("slot " + std::to_string(slot) + " reached the block with word " + std::to_string(fault_word_) +
             " changed by the planted block-read fault");
    }
    int found = -1;
    const int after = clip ? INT32_MIN : last_source_;
    for (auto it = sources_.upper_bound(after); it != sources_.end(); ++it)
        if (*it->second == *delivered) {
            found = it->first;
            break;
        }
    if (found < 0) {
        // Name the nearest candidate to help debugging
        std::string nearest;
        size_t best = SIZE_MAX;
        for (auto it = sources_.upper_bound(after); it != sources_.end(); ++it) {
            if (it->second->pixels.size() != delivered->pixels.size())
                continue;
            size_t differ = 0, first = 0;
            for (size_t i = 0; i < delivered->pixels.size(); ++i)
                if (delivered->pixels[i] != it->second->pixels[i] && differ++ == 0)
                    first = i;
            if (differ < best) {
                best = differ;
                nearest = "nearest is source frame " + std::to_string(it->first) + " with " + std::to_string(differ) +
                          " pixel(s) different, first at (" + std::to_string(first % delivered->width) + ", " +
                          std::to_string(first / delivered->width) + ") design " +
                          std::to_string(delivered->pixels[first]) + " source " +
                          std::to_string(it->second->pixels[first]);
            }
        }
        error("whole frame delivered at core cycle " + std::to_string(frame.sof_cycle) +
              " equals no source frame" + (clip ? std::string() : " sent after frame " + std::to_string(last_source_)) +
              "; " + nearest);
        return;
    }

    if (clip) {
        // Slots of one attempt hold consecutive source frames
        if (slot >= kClipSlots || attempt == 0 || (frame.tag & 0xE0) != 0)
            error("clip frame tagged " + tag_name(frame.tag));
        std::map<uint8_t, int>& slots = clip_sources_[attempt];
        for (const auto& [other, source] : slots)
            if (found - source != int(slot) - int(other))
                error("clip attempt " + std::to_string(attempt) + " slot " + std::to_string(slot) + " holds source frame " +
                      std::to_string(found) + ", but slot " + std::to_string(other) + " holds source frame " +
                      std::to_string(source));
        slots[slot] = found;
    } else {
        // Continuous mode stores every third frame start, so undisturbed frames are three apart
        if (last_source_ >= 0) {
            bool disturbed = false;
            for (int f : disturbed_)
                disturbed = disturbed || (f >= last_source_ && f <= found);
            if (!disturbed && (found - last_source_) % 3 != 0)
                error("block received source frame " + std::to_string(found) + " after frame " +
                      std::to_string(last_source_) + " with no disturbance between, which breaks every third frame");
        }
        if (attempt != 0 || slot < kRingBase || slot >= kRingBase + kRingArea || (frame.tag & 0x80) != 0)
            error("continuous-mode frame tagged " + tag_name(frame.tag));
    }
    // A slot is read only once it holds a whole frame
    auto end = source_end_.find(found);
    if (end == source_end_.end() || frame.sof_cycle < end->second)
        error("block started source frame " + std::to_string(found) + " at core cycle " +
              std::to_string(frame.sof_cycle) + ", before capture had it whole" +
              (end == source_end_.end() ? std::string() : " (core cycle " + std::to_string(end->second) + ")"));
    if (clip && !clip_)
        error("clip frame from slot " + std::to_string(slot) + " outside the clip modes");
    if (last_start_ >= 0 && starts_[size_t(last_start_)].source != found)
        error("the frame start named source frame " + std::to_string(starts_[size_t(last_start_)].source) +
              " by its first pixel, but the whole frame is source frame " + std::to_string(found));
    processed_.push_back({found, frame.tag, frame.sof_cycle, cycles_[kCore]});
    note("block received source frame " + std::to_string(found) + " whole from attempt " + std::to_string(attempt) +
         " slot " + std::to_string(slot) + " in " + std::to_string(cycles_[kCore] - frame.sof_cycle) + " core cycles");
    last_source_ = found;
}

void Bench::wait_block_row(unsigned row, const std::string& what)
{
    run_until([&] { return assembly_.open && assembly_.y == row; }, 20000 * kUs, what);
}

void Bench::disturb(const std::string& why, int frame)
{
    renumber(false);
    if (frame < 0) {
        frame = receiver_.frame();
        disturbed_.insert(frame + 1);
    } else {
        // A disturbance planned in a named frame cuts capture in it or in the blanking before it
        cut_frames_.insert(frame);
    }
    disturbed_.insert(frame);
    note(why + ", source frame " + std::to_string(frame));
}

int Bench::next_stored_frame(int margin) const
{
    if (last_source_ < 0)
        return receiver_.frame() + margin;
    int f = last_source_;
    while (f < receiver_.frame() + margin)
        f += 3;
    return f;
}

int64_t Bench::source_start(int frame) const
{
    auto it = source_start_.find(frame);
    return it == source_start_.end() ? -1 : int64_t(it->second);
}

int64_t Bench::source_end(int frame) const
{
    auto it = source_end_.find(frame);
    return it == source_end_.end() ? -1 : int64_t(it->second);
}

// Compare a slot in the SDRAM model with every source frame still kept
int Bench::stored_source(unsigned slot) const
{
    const unsigned width = geometry_.width, height = geometry_.height;
    std::vector<uint32_t> words(width / 3 * height);
    for (size_t i = 0; i < words.size(); ++i)
        words[i] = sdram_.peek(uint32_t(slot * kSlotWords + i)) & 0x3FFFFFFF;
    for (auto it = sources_.rbegin(); it != sources_.rend(); ++it) {
        const Image& image = *it->second;
        if (image.width != width || image.height != height)
            continue;
        bool same = true;
        for (size_t i = 0; i < words.size() && same; ++i) {
            const size_t p = 3 * i;
            same = words[i] == (uint32_t(image.pixels[p]) | uint32_t(image.pixels[p + 1]) << 10 |
                                uint32_t(image.pixels[p + 2]) << 20);
        }
        if (same)
            return it->first;
    }
    return -1;
}

// Register checks

Counts Bench::read_counts()
{
    Counts c;
    c.aborts = read(kVideoAborts).data;
    c.captured = read(kFramesCaptured).data;
    c.stored = read(kFramesStored).data;
    c.read = read(kFramesRead).data;
    return c;
}

void Bench::check_video(const Counts& before, int sticky, int aborts, const std::string& what)
{
    const RegResult status = read(kVideoStatus);
    const uint32_t mask = sticky < 0 ? 0x100 : 0x13F;
    if (options_.plant == "status")
        sticky ^= 1 << 3;
    if (status.status != kStatusOk || (status.data & mask) != ((sticky < 0 ? 0 : uint32_t(sticky)) | 0x100))
        error(what + ": VIDEO_STATUS " + hex(status.data) + ", expected sticky bits " + hex(sticky, 2) +
              " and bit 8 (healthy)");
    const Counts after = read_counts();
    if (aborts >= 0 && after.aborts - before.aborts != uint32_t(aborts))
        error(what + ": VIDEO_ABORTS went from " + std::to_string(before.aborts) + " to " +
              std::to_string(after.aborts) + ", expected " + std::to_string(aborts) + " more");
    note(what + ": VIDEO_STATUS " + hex(status.data, 3) + ", VIDEO_ABORTS " + std::to_string(after.aborts) +
         ", FRAMES_CAPTURED " + std::to_string(after.captured) + ", FRAMES_STORED " + std::to_string(after.stored) +
         ", FRAMES_READ " + std::to_string(after.read));

    // Clear the sticky bits
    write_ok(kVideoStatus, 0x3F);
    const RegResult cleared = read(kVideoStatus);
    if ((cleared.data & 0x3F) != 0)
        error(what + ": VIDEO_STATUS " + hex(cleared.data) + " after writing 1s to clear");
}

void Bench::check_registers()
{
    read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID");
    for (const auto& [addr, value] : fpga_mirror_)
        read_expect(addr, value, "FPGA register " + hex(addr, 4));
    read_expect(kSoftReset, 0, "SOFT_RESET");
    read_expect(kDomainStatus, 0x8, "DOMAIN_STATUS");

    // Every block register against the model
    for (uint16_t addr : {reg::kBlockId, reg::kRecordVersion, reg::kControl, reg::kStatus, reg::kFrameCount,
                          reg::kDroppedFrames, reg::kDroppedRecords, reg::kDroppedPixels, reg::kFormatErrors,
                          reg::kFormat, reg::kScaleEnable, reg::kPercentile, reg::kProbeSelect, reg::kPercentile2,
                          reg::kPersistThreshold, reg::kDecimShift, reg::kContrastAddr, reg::kCommit})
        read(addr);
    for (int s = 0; s < kScales; ++s) {
        read(reg::grad_threshold(s));
        read(reg::scale_weight(s));
    }
    for (int k = 0; k < kScales - 1; ++k) {
        read(reg::decim_h(k));
        read(reg::decim_v(k));
    }

    // Unmapped and read-only addresses
    read(0x0A4);
    write(reg::kBlockId, 0);
    for (uint16_t addr : {uint16_t(0x1000), uint16_t(0x80EC), uint16_t(0x8270), uint16_t(0x8300)}) {
        const RegResult got = read(addr);
        if (got.status != kStatusSlaveError)
            error("read of unmapped address " + hex(addr, 4) + " answered with status " + std::to_string(got.status));
    }
    read_expect(kProtocolVersion, kProtocolVersionValue, "PROTOCOL_VERSION");
    read(kResetCounts);
    for (uint16_t addr : {kFpgaId, kHoldStatus, kHoldCrc, kHoldInfo, kProtocolVersion, kResetCounts}) {
        const RegResult ro = write(addr, 0);
        if (ro.status != kStatusSlaveError)
            error("write to read-only " + hex(addr, 4) + " answered with status " + std::to_string(ro.status));
    }
    read(kHoldStatus);
    read(kHoldInfo);
    read(kHoldCrc);

    // An unknown op is answered with status 3, after which the bridge drops words until it has seen RXF# high. The
    // host therefore sends it alone, and the next command once RXF# has been high.
    const bool polling = polling_;
    polling_ = false;
    run_until([&] { return host_.idle() && result_reads_.empty(); }, kRegisterTimeout, "the host idle");
    const int unknown = host_.unknown_op(7);
    run_until([&] { return host_.done(unknown); }, kRegisterTimeout, "the answer to an unknown op");
    if (host_.response(unknown).status != 3 || !host_.response(unknown).check_ok)
        error("unknown op 7 answered with status " + std::to_string(host_.response(unknown).status) +
              (host_.response(unknown).check_ok ? "" : " and a failed check word"));
    run_for(1 * kUs);
    read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID after an unknown op");
    polling_ = polling;
}

void Bench::check_end()
{
    drain("the last records");
    run_for(100 * kUs);
    if (pending_cuts_ != 0)
        error(std::to_string(pending_cuts_) + " record(s) cut by a core reset but no sequence gap seen");
    if (link_cut_open_)
        error("no record reached the host after the link loss that cut record " + std::to_string(link_cut_sequence_));
    if (sdram_.violations() != 0) {
        std::string kinds;
        for (const auto& [kind, count] : sdram_.violation_kinds())
            kinds += " " + kind + " x" + std::to_string(count);
        error("SDRAM timing violations:" + kinds);
    }
    if (probe_rst_ && apb_in_reset_ != 0)
        error(std::to_string(apb_in_reset_) + " APB access(es) reached the block while it was in reset");
    std::string enables;
    for (const SurvivorEnable& enable : survivors_)
        enables += (enables.empty() ? "" : ", ") + enable.net + " " + std::to_string(enable.cycles_high);
    // Keep the word "register" out of this line, which the gate-level smoke test would take into its transcript
    note(std::to_string(core_resets_checked_) + " core reset(s) checked against the write enables that outlive them " +
         "(cycles high: " + enables + ")");
    std::printf("    compared: %s\n", comparison_summary().c_str());
    std::fflush(stdout);
    note("SDRAM: " + std::to_string(sdram_.refreshes()) + " refreshes, " + std::to_string(refreshes_in_frames_) +
         " of them while a frame was read, " + std::to_string(sdram_.violations()) + " violations; host: " +
         std::to_string(records_received_) + " records, " + std::to_string(host_.words_to_host()) + " words, " +
         std::to_string(refused_acks_) + " RESULT_READs with status 11");
}

void Bench::finish_coverage()
{
#if VM_COVERAGE
    if (!options_.coverage_file.empty())
        context_->coveragep()->write(options_.coverage_file.c_str());
#endif
}

// Held frames

std::vector<uint32_t> Bench::packed_words(const Image& image)
{
    std::vector<uint32_t> words(image.pixels.size() / 3);
    for (size_t i = 0; i < words.size(); ++i)
        words[i] = uint32_t(image.pixels[3 * i]) | uint32_t(image.pixels[3 * i + 1]) << 10 |
                   uint32_t(image.pixels[3 * i + 2]) << 20;
    return words;
}

uint32_t Bench::crc32(const std::vector<uint32_t>& words)
{
    static const std::vector<uint32_t> table = [] {
        std::vector<uint32_t> t(256);
        for (uint32_t n = 0; n < 256; ++n) {
            uint32_t c = n;
            for (int k = 0; k < 8; ++k)
                c = c & 1 ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            t[n] = c;
        }
        return t;
    }();
    uint32_t crc = 0xFFFFFFFFu;
    for (uint32_t word : words)
        for (int byte = 0; byte < 4; ++byte)
            crc = table[(crc ^ (word >> (8 * byte))) & 0xFF] ^ (crc >> 8);
    return crc ^ 0xFFFFFFFFu;
}

std::shared_ptr<Image> Bench::source_image(int frame) const
{
    auto it = sources_.find(frame);
    return it == sources_.end() ? nullptr : it->second;
}

const Params* Bench::generation(uint8_t number) const
{
    auto it = generations_.find(number);
    return it == generations_.end() ? nullptr : &it->second;
}

bool Bench::slot_holds(unsigned slot, const Image& image) const
{
    const std::vector<uint32_t> words = packed_words(image);
    for (size_t i = 0; i < words.size(); ++i)
        if (sdram_.peek(uint32_t(slot * kSlotWords + i)) != words[i])
            return false;
    return true;
}

int Bench::hold_of_start(int start) const
{
    for (size_t k = holds_.size(); k-- > 0;)
        if (holds_[k].start == start)
            return int(k);
    return -1;
}

bool Bench::record_pending(int start) const
{
    for (const Expected& e : expected_)
        if (e.start == start && e.record.header().type == kTypeFrame)
            return true;
    return false;
}

// Frame numbers run on from the source frames within one run of frames, which an SDRAM-domain reset, a board
// reset or any planned disturbance starts afresh. The first number read in a run sets its base.
void Bench::renumber(bool from_reset)
{
    // Causes with no frame start between them open one run
    if (numbering_ == 0 || starts_.size() != numbering_starts_) {
        ++numbering_;
        numbering_first_[numbering_] = receiver_.frame();
        numbering_starts_ = starts_.size();
    }
    if (from_reset)
        numbering_after_reset_.insert(numbering_);
}

int Bench::frame_number(int start) const
{
    if (start < 0)
        return -1;
    const FrameStart& s = starts_[size_t(start)];
    auto it = numbering_base_.find(s.numbering);
    if (it == numbering_base_.end() || s.source < 0)
        return -1;
    return int((it->second.second + uint32_t(s.source - it->second.first)) & 0xFFFF);
}

void Bench::calibrate(int start, uint32_t number)
{
    const FrameStart& s = starts_[size_t(start)];
    if (s.source < 0 || numbering_base_.count(s.numbering))
        return;
    numbering_base_[s.numbering] = {s.source, number};

    // After a reset the count starts again at 0, so it cannot exceed the frames sent since
    if (numbering_after_reset_.count(s.numbering)) {
        const int first = numbering_first_[s.numbering] + (options_.plant == "hold_numbering" ? 8 : 0);
        const int since = s.source - first;
        if (int(number) > since + 1)
            error("frame number " + std::to_string(number) + " of source frame " + std::to_string(s.source) +
                  ", but only " + std::to_string(since) + " frame(s) began since the reset before it");
    }
    note("frame numbers: source frame " + std::to_string(s.source) + " is frame " + std::to_string(number));
}

void Bench::hold_push(uint64_t low, uint64_t high, const std::string& what)
{
    const HoldSide& before = hold_steps_.back().state;
    if (before.armed != hold_side_.armed)
        armed_changed_high_ = std::max(armed_changed_high_, high);
    if (before.out != hold_side_.out)
        out_changed_high_ = std::max(out_changed_high_, high);
    hold_steps_.push_back({hold_side_, low, high, what});
    if (hold_steps_.size() > kHoldStepsKept)
        hold_steps_.erase(hold_steps_.begin());
}

void Bench::core_push(uint64_t low, uint64_t high, const std::string& what)
{
    core_steps_.push_back({core_side_, low, high, what});
    if (core_steps_.size() > kHoldStepsKept)
        core_steps_.erase(core_steps_.begin());
}

// The level in force between two core cycles, or -1 when a write of another value may fall between them
int Bench::level_at(uint64_t low, uint64_t high) const
{
    int level = 0;
    for (const LevelWrite& w : level_writes_) {
        if (w.high < low)
            level = int(w.level);
        else if (w.low <= high && int(w.level) != level)
            return -1;
    }
    return level;
}

// Serve the level when nothing holds it back: release the held frame, take the level and arm it
void Bench::hold_serve(uint64_t low, uint64_t high, const std::string& why)
{
    HoldSide& h = hold_side_;
    if (!h.delivered || h.level == h.served)
        return;
    if (h.in_flight || (h.held && h.readback)) {
        hold_push(low, high, "level " + std::to_string(h.level) + " waits (" + why + ")");
        return;
    }
    if (h.held) {
        const int k = hold_of_start(h.start);
        if (k >= 0) {
            Hold& old = holds_[size_t(k)];
            old.released = true;
            if (old.frame && !slot_holds(kRingBase + h.out, *old.frame))
                error("slot " + std::to_string(kRingBase + h.out) + " no longer holds source frame " +
                      std::to_string(old.source) + " when hold " + std::to_string(old.number) + " is released");
        }
        h.held = false;
    }
    for (Hold& hold : holds_)
        if (!hold.released && !hold.lost && !hold.not_held && !hold.held && hold.start < 0)
            hold.released = true;
    h.start = -1;
    h.served = h.level;
    h.armed = h.level != 0;
    if (h.armed) {
        Hold hold;
        hold.number = h.level;
        holds_.push_back(hold);
    }
    hold_push(low, high, "serve " + std::to_string(h.level) + " (" + why + ")");
}

void Bench::hold_level_write(unsigned level, uint64_t issued, uint64_t answered)
{
    const uint64_t high = answered + kWriteTakenCycles;
    level_writes_.push_back({level, issued, high});
    if (level_writes_.size() > kHoldStepsKept)
        level_writes_.erase(level_writes_.begin());

    // Every write clears HOLD_INFO valid. A frame record that ended inside the write leaves the order open.
    core_known_ = core_known_ || issued > core_steps_.back().high;
    if (last_port_end_cycle_ >= issued) {
        core_known_ = false;
        core_unknown_why_ = "a HOLD_REQUEST write met the end of a marked frame record on the result port";
    }
    core_side_.valid = false;
    core_push(issued, answered, "HOLD_REQUEST " + std::to_string(level));

    HoldSide& h = hold_side_;
    h.level = level;
    if (!h.delivered)
        return;
    hold_serve(issued, high, "HOLD_REQUEST " + std::to_string(level));
}

// A ring grant, marked when a number is armed
void Bench::hold_grant(size_t index)
{
    FrameStart& c = starts_[index];
    c.hold = 0;
    if ((c.tag >> 8) != 0)
        return;
    const unsigned slot = c.tag & 0x1F;
    HoldSide& h = hold_side_;

    // The grant falls after the frame was whole at the receiver and after the previous read was nearly over
    uint64_t low = 0;
    if (c.source >= 0 && source_end(c.source) >= 0)
        low = uint64_t(source_end(c.source));
    if (index > 0) {
        const FrameStart& p = starts_[index - 1];
        low = std::max(low, p.read_low != 0 ? p.read_low : p.cycle);

        // A read cut by a core reset ends before the reader can be granted again
        if (last_reset_cycle_ > p.cycle)
            low = std::max(low, last_reset_cycle_ + 1);
    }
    low = std::min(low, c.cycle);
    if (!h.delivered)
        hold_sdram_back(sdram_reset_low_, low);

    // The slot is in the ring and holds the frame
    if (slot < kRingBase || slot >= kRingBase + kRingArea) {
        error("ring grant of " + tag_name(c.tag));
        return;
    }
    if (out_changed_high_ < low && slot == kRingBase + h.out)
        error("source frame " + std::to_string(c.source) + " granted from slot " + std::to_string(slot) +
              ", which the hold keeps out of the ring (" + (h.held ? "held" : "spare") + ")");
    const std::shared_ptr<Image> image = c.source >= 0 ? source_image(c.source) : nullptr;
    if (image && image->width == geometry_.width && image->height == geometry_.height && !slot_holds(slot, *image))
        error("slot " + std::to_string(slot) + " does not hold source frame " + std::to_string(c.source) +
              " when the block starts it");

    if (armed_changed_high_ >= low) {
        c.hold = -1;
        ++undecided_;
        error("undecidable hold: the hold was armed or disarmed between core cycles " + std::to_string(low) + " and " +
              std::to_string(armed_changed_high_) + ", which overlaps the grant of source frame " +
              std::to_string(c.source) + " (block start at core cycle " + std::to_string(c.cycle) + ")");
        return;
    }
    if (!h.armed)
        return;
    h.armed = false;
    h.in_flight = true;
    h.start = int(index);
    c.hold = int(h.served);
    for (size_t k = holds_.size(); k-- > 0;)
        if (holds_[k].number == h.served && holds_[k].start < 0 && !holds_[k].released && !holds_[k].lost) {
            Hold& hold = holds_[k];
            hold.start = int(index);
            hold.source = c.source;
            hold.slot = slot;
            hold.frame = image;
            break;
        }
    hold_push(low, c.cycle, "marked grant of source frame " + std::to_string(c.source) + " from slot " +
                                std::to_string(slot) + " under " + std::to_string(h.served));
    note("hold " + std::to_string(h.served) + " marks source frame " + std::to_string(c.source) + " in slot " +
         std::to_string(slot));
}

// Note the core cycles around the end of the read of the frame at the block
void Bench::hold_pixel_milestones()
{
    if (last_start_ < 0)
        return;
    FrameStart& s = starts_[size_t(last_start_)];
    const uint64_t pixels = uint64_t(assembly_.width) * assembly_.height;
    if (pixels_in_frame_ == (pixels > kReadLowPixels ? pixels - kReadLowPixels : 1))
        s.read_low = cycles_[kCore];
    if (pixels_in_frame_ == (pixels > kReadDonePixels ? pixels - kReadDonePixels : pixels) && !s.read_settled) {
        s.read_settled = true;
        if (hold_side_.in_flight && hold_side_.start == last_start_)
            hold_read_end(size_t(last_start_), true, s.read_low, cycles_[kCore]);
    }
}

// A core reset makes the reader abort the frame it is still reading
void Bench::hold_block_reset()
{
    const HoldSide& h = hold_side_;
    if (!h.in_flight || h.start != last_start_ || last_start_ < 0)
        return;
    FrameStart& s = starts_[size_t(last_start_)];
    if (s.read_settled)
        return;
    s.read_settled = true;
    const uint64_t pixels = uint64_t(assembly_.width) * assembly_.height;
    // The reader aborts as the reset request rises and is granted again only after the pixel FIFO has left
    // reset, so the abort counts as taken at the reset
    if (pixels_in_frame_ + kReadLowPixels < pixels) {
        hold_read_end(size_t(last_start_), false, cycles_[kCore], cycles_[kCore]);
        return;
    }
    ++undecided_;
    error("undecidable hold: a core reset " + std::to_string(pixels - pixels_in_frame_) +
          " pixels before the end of the marked frame, where the reader may or may not have read it whole");
}

void Bench::hold_read_end(size_t index, bool done, uint64_t low, uint64_t high)
{
    HoldSide& h = hold_side_;
    if (!h.in_flight || h.start != int(index))
        return;
    const FrameStart& s = starts_[index];
    const int k = hold_of_start(int(index));
    const int level = level_at(low, high);
    if (level < 0) {
        ++undecided_;
        error("undecidable hold: a HOLD_REQUEST write meets the end of the marked read of source frame " +
              std::to_string(s.source) + " between core cycles " + std::to_string(low) + " and " + std::to_string(high));
    }
    h.in_flight = false;
    if (h.releasing) {
        h.releasing = false;
        h.start = -1;
        if (k >= 0)
            holds_[size_t(k)].not_held = true;
        hold_push(low, high, "marked read ended in the memory test mode, slot released");
        if (level != int(h.served))
            hold_serve(low, high, "the end of the marked read");
        return;
    }
    if (level == int(h.served) && done) {
        h.held = true;
        h.out = (s.tag & 0x1F) - kRingBase;
        if (k >= 0)
            holds_[size_t(k)].held = true;
        hold_push(low, high, "source frame " + std::to_string(s.source) + " held under " + std::to_string(h.served));
        note("hold " + std::to_string(h.served) + ": source frame " + std::to_string(s.source) + " held in slot " +
             std::to_string(s.tag & 0x1F));
        return;
    }
    if (level == int(h.served)) {
        h.armed = true;
        h.start = -1;
        if (k >= 0)
            holds_[size_t(k)].start = -1;
        hold_push(low, high, "marked read aborted, " + std::to_string(h.served) + " armed again");
        note("hold " + std::to_string(h.served) + ": marked read of source frame " + std::to_string(s.source) +
             " aborted, the next grant is marked again");
        return;
    }
    h.start = -1;
    if (k >= 0)
        holds_[size_t(k)].not_held = true;
    hold_push(low, high, "marked read ended under another level");
    hold_serve(low, high, "the end of the marked read");
}

void Bench::hold_sdram_reset(uint64_t low, uint64_t high)
{
    HoldSide& h = hold_side_;
    for (Hold& hold : holds_)
        if (!hold.released && !hold.lost && !hold.not_held && (h.armed || h.in_flight || h.held) &&
            hold.number == h.served)
            hold.lost = true;
    h.held = h.in_flight = h.armed = h.readback = false;
    h.start = -1;
    h.out = kRingArea - 1;
    h.delivered = false;
    sdram_reset_low_ = low;
    hold_push(low, high, "SDRAM-domain reset");
    renumber(true);
}

// The memory test mode drops the held frame and lets a marked grant in flight end without holding its slot. An
// armed number stays armed, and the out slot stays where it is.
void Bench::hold_memtest_entry(uint64_t low, uint64_t high)
{
    HoldSide& h = hold_side_;
    if (h.held) {
        for (Hold& hold : holds_)
            if (hold.held && !hold.released && !hold.lost && hold.number == h.served)
                hold.lost = true;
        h.held = false;
        h.start = -1;
    }
    h.releasing = h.in_flight;
    hold_push(low, high, "entry into the memory test mode");
}

void Bench::hold_sdram_back(uint64_t low, uint64_t high)
{
    HoldSide& h = hold_side_;
    if (h.delivered)
        return;
    h.delivered = true;
    hold_push(low, high, "mode bundle delivers the level after the SDRAM-domain reset");
    hold_serve(low, high, "the level delivered after the reset");
}

void Bench::hold_board_reset()
{
    const uint64_t now = cycles_[kCore];
    for (Hold& hold : holds_)
        if (!hold.lost && !hold.released)
            hold.released = true;
    hold_side_ = HoldSide();
    hold_push(now, now, "board reset");
    level_writes_.push_back({0, now, now});
    core_side_ = HoldCore();
    core_known_ = true;
    core_push(now, now, "board reset");
    hold_reads_.clear();
    renumber(true);
}

// CLIP_READ of slots 20 to 23 is decided by the hold alone
int Bench::clip_read(uint16_t slot, uint32_t offset, uint32_t count)
{
    const int id = host_.clip_read(slot, offset, count);
    hold_read_begin(id, slot, offset, count);
    return id;
}

void Bench::hold_read_begin(int id, uint16_t slot, uint32_t offset, uint32_t count)
{
    if (slot < kRingBase || slot >= kRingBase + kRingArea)
        return;
    HoldSide& h = hold_side_;
    const bool held = h.held && slot == kRingBase + h.out;
    const bool inside = offset < (1u << 20) && count < (1u << 20) && offset + count <= kSlotWords;
    const uint8_t not_held = options_.plant == "hold_refusal" ? 7 : kReadNotHeld;
    const uint8_t status = !held ? not_held : inside ? kReadGranted : kReadRangeBeyond;
    hold_reads_[id] = {slot, status, cycles_[kCore]};
    if (status == kReadGranted) {
        h.readback = true;
        hold_push(cycles_[kCore], cycles_[kCore], "read-back of slot " + std::to_string(slot));
    }
}

void Bench::clip_read_done(int id)
{
    auto it = hold_reads_.find(id);
    if (it == hold_reads_.end())
        return;
    const HoldRead read = it->second;
    hold_reads_.erase(it);
    const bvm_tb::Response& r = host_.response(id);
    if (r.status != read.status)
        error("CLIP_READ of slot " + std::to_string(read.slot) + " answered with status " + std::to_string(r.status) +
              ", the derived hold gives " + std::to_string(read.status) +
              (hold_side_.held ? " (slot " + std::to_string(kRingBase + hold_side_.out) + " held)" : " (none held)"));
    if (read.status == kReadGranted)
        hold_readback_end(read.issued, cycles_[kCore], "the end of the read-back");
}

void Bench::hold_readback_end(uint64_t low, uint64_t high, const std::string& why)
{
    HoldSide& h = hold_side_;
    if (!h.readback)
        return;
    h.readback = false;
    hold_push(low, high, why);
    hold_serve(low, high, why);
}

// The frame record of a marked frame ends on the result port: HOLD_INFO takes it
void Bench::hold_record(const Record& got, const Expected& want)
{
    if (want.start < 0 || got.words.size() < kHeaderWords)
        return;
    const FrameStart& s = starts_[size_t(want.start)];
    const uint32_t w2 = got.words[2];
    const unsigned hold = w2 >> 13 & 3, slot = w2 >> 8 & 0x1F;
    if (w2 & 0x8000)
        error(describe(got) + " has w2 bit 15 set (" + hex(w2) + ")");
    int expect = s.hold;
    if (options_.plant == "hold_mark" && expect > 0)
        expect = expect % 3 + 1;
    if (expect >= 0 && hold != unsigned(expect))
        error(describe(got) + " carries hold number " + std::to_string(hold) + " in w2 bits 14:13, but its grant of " +
              "source frame " + std::to_string(s.source) + " is derived as " +
              (expect == 0 ? std::string("not marked") : "marked " + std::to_string(expect)));
    if (slot != (s.tag & 0x1Fu))
        error(describe(got) + " names slot " + std::to_string(slot) + " in w2 bits 12:8, but the frame came from " +
              tag_name(s.tag));
    if (got.header().type != kTypeFrame || s.hold <= 0)
        return;

    const int k = hold_of_start(want.start);
    if (k >= 0)
        holds_[size_t(k)].scored = true;
}

// The block's frame record of a frame ends on its result port, which is where HOLD_INFO takes a marked one
void Bench::hold_port_end(uint32_t frame_number, uint64_t cycle)
{
    port_ends_.push_back({epoch_, frame_number, cycle});
    resolve_port_ends();
}

void Bench::resolve_port_ends()
{
    for (auto end = port_ends_.begin(); end != port_ends_.end();) {
        auto want = std::find_if(expected_.begin(), expected_.end(), [&](const Expected& e) {
            return e.epoch == end->epoch && e.record.header().type == kTypeFrame && e.record.words.size() > 1 &&
                   e.record.words[1] == end->frame_number;
        });
        if (want == expected_.end()) {
            if (end->epoch == epoch_) {
                ++end;
                continue;
            }
            error("frame record of frame " + std::to_string(end->frame_number) + " ended on the result port at core " +
                  "cycle " + std::to_string(end->cycle) + ", and the model sent none before the block reset");
            end = port_ends_.erase(end);
            continue;
        }
        const int start = want->start;
        const uint64_t cycle = end->cycle;
        end = port_ends_.erase(end);
        if (start < 0 || starts_[size_t(start)].hold <= 0)
            continue;

        // Plant a derived end 10,000 core cycles after the port's own, so that HOLD_INFO is seen valid before it
        if (options_.plant == "hold_end_late") {
            const uint64_t epoch = epoch_;
            after(10000 * kCorePs, [this, start, cycle, epoch] {
                if (epoch == epoch_)
                    hold_frame_end(start, cycle + 10000);
            });
            continue;
        }
        hold_frame_end(start, cycle);
    }
}

void Bench::hold_frame_end(int start, uint64_t cycle)
{
    const FrameStart& s = starts_[size_t(start)];
    core_side_.valid = true;
    core_side_.start = start;
    core_side_.number = unsigned(s.hold);
    core_side_.crc_start = start;
    last_port_end_cycle_ = cycle;
    core_push(cycle, cycle, "frame record of source frame " + std::to_string(s.source) + " on the result port");
}

uint32_t Bench::expected_hold_status(const HoldSide& side, uint32_t& mask) const
{
    mask = 0xFFFFFFFFu;
    uint32_t value = 0;
    if ((side.held || side.in_flight) && side.start >= 0) {
        const int number = frame_number(side.start);
        if (number < 0)
            mask &= ~0xFFFFu;
        else
            value |= uint32_t(number);
        value |= uint32_t(starts_[size_t(side.start)].tag & 0x1F) << 16;
    }
    const bool lost = side.served != 0 && !side.armed && !side.in_flight && !side.held;
    const bool waiting = side.delivered && side.level != side.served;
    value |= side.served << 21 | uint32_t(side.armed) << 24 | uint32_t(side.in_flight) << 25 |
             uint32_t(side.held) << 26 | uint32_t(lost) << 27 | uint32_t(side.readback) << 28 |
             uint32_t(waiting) << 29 | side.out << 30;
    if (options_.plant == "hold_status")
        value ^= 1u << 30;
    return value;
}

namespace {

// Derived states that a read between two core cycles may have seen
template <typename State>
std::vector<const HoldStep<State>*> seen(const std::vector<HoldStep<State>>& steps, uint64_t low, uint64_t high)
{
    std::vector<const HoldStep<State>*> found;
    for (size_t i = 0; i < steps.size(); ++i)
        if (steps[i].low <= high && (i + 1 == steps.size() || steps[i + 1].high >= low))
            found.push_back(&steps[i]);
    return found;
}

}  // namespace

void Bench::check_hold_status(uint32_t value, uint64_t issued)
{
    ++hold_checks_;
    const uint64_t low = issued > kSnapshotCycles ? issued - kSnapshotCycles : 0;
    std::vector<HoldStep<HoldSide>> candidates;
    for (const HoldStep<HoldSide>* step : seen(hold_steps_, low, cycles_[kCore]))
        candidates.push_back(*step);

    // The reader may have read the marked frame whole before the testbench settles the end of its read
    const HoldSide& h = hold_side_;
    const int level = h.in_flight && h.start >= 0 ? level_at(starts_[size_t(h.start)].read_low, cycles_[kCore]) : -1;
    if (h.in_flight && h.start >= 0 && starts_[size_t(h.start)].read_low != 0 &&
        !starts_[size_t(h.start)].read_settled && level >= 0) {
        HoldSide ended = h;
        ended.in_flight = false;
        if (level == int(h.served)) {
            ended.held = true;
            ended.out = (starts_[size_t(h.start)].tag & 0x1F) - kRingBase;
        } else {
            ended.start = -1;
            ended.served = ended.level;
            ended.armed = ended.level != 0;
        }
        candidates.push_back({ended, starts_[size_t(h.start)].read_low, cycles_[kCore], "the marked read, if over"});
    }

    // While a number is armed, the reader may have been granted a ring frame that has not yet reached the block
    if (h.armed) {
        HoldSide granted = h;
        granted.armed = false;
        granted.in_flight = true;
        granted.start = -1;
        candidates.push_back({granted, cycles_[kCore], cycles_[kCore], "a marked grant not yet at the block"});
    }
    std::string derived;
    for (const HoldStep<HoldSide>& step : candidates) {
        uint32_t mask = 0;
        const uint32_t want = expected_hold_status(step.state, mask);
        if (step.state.in_flight && step.state.start < 0)
            mask &= ~0x1FFFFFu;
        if ((value & mask) == (want & mask)) {
            if (mask != 0xFFFFFFFFu && candidates.size() == 1)
                calibrate(step.state.start, value & 0xFFFF);
            return;
        }
        derived += " " + hex(want) + (mask != 0xFFFFFFFFu ? " (frame number open)" : "") + " after " + step.what + ";";
    }
    if (hold_reports_++ < 8)
        error("HOLD_STATUS reads " + hex(value) + ", derived" + derived);
}

void Bench::check_hold_core(uint16_t addr, uint32_t value, uint64_t issued)
{
    ++hold_checks_;
    const std::string name = addr == kHoldInfo ? "HOLD_INFO" : "HOLD_CRC";
    if (!core_known_) {
        note(name + " " + hex(value) + " not compared: " + core_unknown_why_);
        return;
    }
    const auto candidates = seen(core_steps_, issued, cycles_[kCore]);
    std::string derived;
    auto matches = [&](const HoldCore& c, const std::string& what, bool single) {
        uint32_t want = 0, mask = 0xFFFFFFFFu;
        if (addr == kHoldInfo) {
            if (!c.valid) {
                mask = 0x80000000u;
            } else {
                const int number = frame_number(c.start);
                want = 0x80000000u | c.number << 21 | uint32_t(starts_[size_t(c.start)].tag & 0x1F) << 16 |
                       uint32_t(std::max(number, 0));
                if (number < 0)
                    mask &= ~0xFFFFu;
            }
        } else if (c.crc_start >= 0) {
            const std::shared_ptr<Image> image = source_image(starts_[size_t(c.crc_start)].source);
            const int k = hold_of_start(c.crc_start);
            std::shared_ptr<Image> kept = k >= 0 && holds_[size_t(k)].frame ? holds_[size_t(k)].frame : image;
            if (!kept) {
                note("HOLD_CRC " + hex(value) + " not compared: the source frame is no longer kept");
                return true;
            }
            // The CRC covers the words as the block received them, with a planted block-read fault
            std::vector<uint32_t> words = packed_words(*kept);
            const FrameStart& s = starts_[size_t(c.crc_start)];
            if (s.fault_flip != 0 && s.fault_word < words.size())
                words[s.fault_word] ^= s.fault_flip;
            want = crc32(words) ^ (options_.plant == "hold_crc" ? 1u : 0u);
        }
        if ((value & mask) == (want & mask)) {
            if (addr == kHoldInfo && c.valid && mask != 0xFFFFFFFFu && single)
                calibrate(c.start, value & 0xFFFF);
            return true;
        }
        derived += " " + hex(want) + (mask != 0xFFFFFFFFu ? " in mask " + hex(mask) : "") + " after " + what + ";";
        return false;
    };
    for (const HoldStep<HoldCore>* step : candidates)
        if (matches(step->state, step->what, candidates.size() == 1))
            return;
    if (hold_reports_++ < 8)
        error(name + " reads " + hex(value) + ", derived" + derived);
}

std::vector<CaseEntry>& registered_cases()
{
    static std::vector<CaseEntry> table;
    return table;
}

void run_to_ft600_edge(Bench& bench, const std::function<bool()>& done, const std::string& what)
{
    uint64_t cycle = bench.host().cycle();
    bench.run_until(
        [&] {
            if (bench.host().cycle() == cycle)
                return false;
            cycle = bench.host().cycle();
            return done();
        },
        400 * kUs, what);
}

}  // namespace top
