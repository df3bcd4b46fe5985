// Bring-up cases

#include <cstdio>
#include <string>
#include <vector>

#include "Vbvm_fpga.h"
#include "bench.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "windows.h"

namespace top {
namespace {

constexpr double kUs = 1e6;
constexpr uint32_t kSlotWords = 691200;
constexpr uint32_t kModeMemtest = 4;
constexpr double kSdramPs = 7500.0;

// Cycles of CKE high and NOP before the PRE all of the initialization (SDRAM controller and speed bridge,
// Initialization and refresh)
constexpr double kInitCycles = 26667;

constexpr uint16_t kPhaseVideo = 0x8200;
constexpr uint16_t kPhaseSdram = 0x8204;
constexpr uint16_t kCodeCountControl = 0x8208;
constexpr uint16_t kFramesDiscarded = 0x8220;
constexpr uint16_t kMemtestControl = 0x8240;
constexpr uint16_t kMemtestBase = 0x8244;
constexpr uint16_t kMemtestCount = 0x8248;
constexpr uint16_t kMemtestSeed = 0x824C;
constexpr uint16_t kMemtestStatus = 0x8250;
constexpr uint16_t kMemtestErrors = 0x8254;

constexpr uint32_t kMemtestWaiting = 1u << 0, kMemtestReady = 1u << 1, kMemtestDone = 1u << 3,
                   kMemtestPass = 1u << 4;
constexpr uint32_t kHoldArmed = 1u << 24, kHoldInFlight = 1u << 25, kHoldHeld = 1u << 26, kHoldLost = 1u << 27;
constexpr uint32_t kVideoStepDiscard = 1u << 6;
constexpr uint8_t kNoClip = 6;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

const std::string& plant(const Bench& bench)
{
    return bench.options().plant;
}

// Frame store and memory test engine, watched at every clk_sdram edge through the public signals of probe.vlt.
// The engine's ACT, READ and WRITE commands carry its flag through the controller.
class EngineWatch {
public:
    explicit EngineWatch(Bench& bench) : bench_(bench)
    {
        for (const auto& entry : *bench.context()->scopeNameMap()) {
            const VerilatedScope* scope = entry.second;
            if (VerilatedVar* engine = scope->varFind("cur_engine")) {
                cur_engine_ = static_cast<const uint8_t*>(engine->datap());
                cmd_ = static_cast<const uint8_t*>(scope->varFind("cmd")->datap());
            }
            VerilatedVar* writer = scope->varFind("writer_busy");
            VerilatedVar* readback = scope->varFind("readback_busy");
            if (writer && readback) {
                writer_busy_ = static_cast<const uint8_t*>(writer->datap());
                reader_busy_ = static_cast<const uint8_t*>(scope->varFind("reader_busy")->datap());
                readback_busy_ = static_cast<const uint8_t*>(readback->datap());
            }
        }
        if (!cur_engine_ || !writer_busy_) {
            bench.error("memory test probes not found: build with tb/top/probe.vlt");
            throw CaseStop("no probe");
        }
    }

    bool writer_busy() const { return *writer_busy_; }
    bool reader_busy() const { return *reader_busy_; }
    bool readback_busy() const { return *readback_busy_; }
    uint64_t engine_commands() const { return commands_; }
    uint64_t first_command() const { return first_command_; }
    uint64_t last_busy() const { return last_busy_; }
    uint64_t last_readback() const { return last_readback_; }

    void sample()
    {
        const uint64_t cycle = bench_.cycles(kSdram);
        const bool busy = writer_busy() || reader_busy() || readback_busy();
        if (busy)
            last_busy_ = cycle;
        if (readback_busy())
            last_readback_ = cycle;
        const unsigned cmd = *cmd_ & 0xF;
        if (!*cur_engine_ || (cmd != 0x3 && cmd != 0x5 && cmd != 0x4))
            return;
        if (commands_++ == 0)
            first_command_ = cycle;

        // The plant stretches every transfer of the frame store by 100 us, so that the engine's first command fails
        const uint64_t stretch = plant(bench_) == "engine_early" ? 13334 : 0;
        if ((busy || (last_busy_ != 0 && cycle < last_busy_ + stretch)) && reports_++ < 3) {
            std::string holders;
            holders += writer_busy() ? ", writer" : "";
            holders += reader_busy() ? ", reader" : "";
            holders += readback_busy() ? ", read-back" : "";
            const char* name = cmd == 0x3 ? "ACT" : cmd == 0x5 ? "READ" : "WRITE";
            bench_.error(std::string("memory test engine ") + name + " at clk_sdram cycle " + std::to_string(cycle) +
                         " while the frame store still holds a slot (" +
                         (holders.empty() ? std::string("stretched by the plant") : holders.substr(2)) + ")");
        }
    }

private:
    Bench& bench_;
    const uint8_t* cur_engine_ = nullptr;
    const uint8_t* cmd_ = nullptr;
    const uint8_t* writer_busy_ = nullptr;
    const uint8_t* reader_busy_ = nullptr;
    const uint8_t* readback_busy_ = nullptr;
    uint64_t commands_ = 0;
    uint64_t first_command_ = 0;
    uint64_t last_busy_ = 0;
    uint64_t last_readback_ = 0;
    unsigned reports_ = 0;
};

uint32_t read_ok(Bench& bench, uint16_t addr, const std::string& name)
{
    const RegResult got = bench.read(addr);
    if (got.status != kStatusOk)
        bench.error(name + " read answered with status " + std::to_string(got.status));
    return got.data;
}

// Wait until the memory test mode shows ready
void wait_ready(Bench& bench, const std::string& what)
{
    const double deadline = bench.now_ps() + 4 * bench.geometry().frame_ps() + 2000 * kUs;
    for (;;) {
        const uint32_t status = read_ok(bench, kMemtestStatus, "MEMTEST_STATUS");
        if (status & kMemtestReady)
            return;
        if (bench.now_ps() > deadline) {
            bench.error(what + ": MEMTEST_STATUS reads " + hex(status) + ", never ready");
            throw CaseStop("memory test mode never ready");
        }
        bench.run_for(20 * kUs);
    }
}

// Start a run of every test over a small random range and require a pass. The start may be written while the mode
// still waits, and the engine then keeps it.
void run_memtest(Bench& bench, uint32_t base, uint32_t count, const std::string& what)
{
    const uint32_t before = read_ok(bench, kMemtestStatus, "MEMTEST_STATUS");
    bench.write_ok(kMemtestBase, base);
    bench.write_ok(kMemtestCount, count);
    bench.write_ok(kMemtestSeed, uint32_t(bench.options().seed) * 2654435761u);
    bench.write_ok(kMemtestControl, 0xF | 1 << 8);
    const unsigned run = (before >> 12) + 1 & 0xF;
    const double deadline = bench.now_ps() + 20000 * kUs;
    uint32_t status = 0;
    for (;;) {
        status = read_ok(bench, kMemtestStatus, "MEMTEST_STATUS");
        if ((status >> 12 & 0xF) == run && (status & kMemtestDone))
            break;

        // Go on with the checks after a first run whose count did not step
        if (!(before & kMemtestDone) && (status & kMemtestDone)) {
            bench.error(what + ": MEMTEST_STATUS reads " + hex(status) + " after the run, run count " +
                        std::to_string(status >> 12 & 0xF) + " where " + std::to_string(run) + " was expected");
            break;
        }
        if (bench.now_ps() > deadline) {
            bench.error(what + ": the memory test run did not end, MEMTEST_STATUS reads " + hex(status));
            throw CaseStop("memory test run");
        }
        bench.run_for(50 * kUs);
    }
    const uint32_t errors = read_ok(bench, kMemtestErrors, "MEMTEST_ERRORS");
    if (!(status & kMemtestPass) || errors != 0)
        bench.error(what + ": memory test run failed, MEMTEST_STATUS " + hex(status) + ", " + std::to_string(errors) +
                    " errors");
    else
        bench.note(what + ": memory test run passed, MEMTEST_STATUS " + hex(status));
}

// The phase registers against the testbench's own model of the PLL
void check_phase(Bench& bench, uint16_t addr, const PhaseTrack& track, unsigned target, const std::string& what)
{
    const uint32_t value = read_ok(bench, addr, track.clock());
    const unsigned applied = value >> 8 & 0x3F;
    const unsigned model = plant(bench) == "phase_direction" ? (track.steps() - track.offset()) % track.steps()
                                                              : track.offset();
    if ((value & 0x3F) != target || applied != target || (value >> 16 & 1) || model != applied)
        bench.error(what + ": " + track.clock() + " phase register reads " + hex(value) + " (target " +
                    std::to_string(value & 0x3F) + ", applied " + std::to_string(applied) + "), expected " +
                    std::to_string(target) + " idle, the PLL model is at " + std::to_string(model));
}

void wait_phase(Bench& bench, uint16_t addr, unsigned target, const std::string& what)
{
    const double deadline = bench.now_ps() + 500 * kUs;
    for (;;) {
        const uint32_t value = read_ok(bench, addr, "phase register");
        if ((value & 0x3F) == target && (value >> 8 & 0x3F) == target && !(value >> 16 & 1))
            return;
        if (bench.now_ps() > deadline) {
            bench.error(what + ": phase register " + hex(addr) + " reads " + hex(value) + ", target " +
                        std::to_string(target) + " never applied");
            throw CaseStop("phase move");
        }
        bench.run_for(10 * kUs);
    }
}

// Require the first frame taken after a given frame start to restart its chain
void check_restart_after(Bench& bench, size_t starts, const std::string& what)
{
    for (size_t i = starts; i < bench.starts().size(); ++i) {
        const FrameStart& start = bench.starts()[i];
        if (!start.taken)
            continue;
        if (start.restart != 1)
            bench.error(what + ": the first frame taken, " + bench.describe_start(start) + ", does not restart its chain");
        return;
    }
    bench.error(what + ": no frame start taken");
}

// Leave the memory test mode for continuous mode and score two more frames
void leave_memtest(Bench& bench, const std::string& what)
{
    const size_t starts = bench.starts().size();
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode after the memory test");
    bench.wait_records(bench.frame_records() + 2, what + ": two frames scored after the memory test mode");
    check_restart_after(bench, starts, what);
}

// Switch to idle and let the frame store end its frames
void go_idle(Bench& bench)
{
    bench.write_ok(kMode, 0);
    bench.disturb("idle mode");
    bench.run_for(3 * bench.geometry().frame_ps());
    bench.drain("the records before idle mode");
}

enum class Entry { kMidWrite, kMidRead, kMarkedGrant };

// Continuous mode into the memory test mode at one point of the frame store's work
void memtest_entry(Bench& bench, Entry entry)
{
    const char* names[] = {"mid-write", "mid-read", "marked grant in flight"};
    const std::string what = std::string("memory test entry ") + names[int(entry)];
    const Geometry& g = bench.geometry();
    bench.bring_up(Geometry());
    EngineWatch watch(bench);
    // The plant steps the model's pin clock once more on the first edge out of self-refresh after a real step
    bool awake_step = plant(bench) == "pin_step_awake";
    bench.on_sdram_edge([&](bfm::SdramPins&) {
        watch.sample();
        if (awake_step && bench.sdram_phase().steps_up() != 0 && !bench.sdram().in_self_refresh()) {
            bench.sdram().clock_step();
            awake_step = false;
        }
    });
    bench.wait_records(2, "two continuous-mode frame records");

    // Aim the MODE write
    if (entry == Entry::kMarkedGrant) {
        aim_between_grants(bench);
        bench.write_ok(kHoldRequest, 1);
        bench.run_until([&] { return bench.hold_side().in_flight && bench.block_in_frame() && bench.block_row() >= 60; },
                        8 * g.frame_ps(), "the marked grant under read");
    } else if (entry == Entry::kMidWrite) {
        bench.run_until([&] { return watch.writer_busy() && bench.receiver().row() >= 100; }, 8 * g.frame_ps(),
                        "the writer in the middle of a frame");
    } else {
        bench.run_until([&] { return watch.reader_busy() && !watch.writer_busy() && bench.block_in_frame() &&
                                     bench.block_row() >= 60 && bench.block_row() < 150; },
                        8 * g.frame_ps(), "the reader in the middle of a frame with the writer idle");
    }
    const bool writer = watch.writer_busy(), reader = watch.reader_busy();
    const unsigned records = bench.frame_records();
    bench.note(what + ": MODE 4 written with the writer " + (writer ? "busy" : "idle") + " and the reader " +
               (reader ? "busy" : "idle") + ", receiver row " + std::to_string(bench.receiver().row()) +
               ", block row " + std::to_string(bench.block_row()));
    bench.write_ok(kMode, kModeMemtest);
    bench.disturb("memory test mode");

    // Show the wait while the frame store still works
    const int status_id = bench.issue_read(kMemtestStatus);
    const bool busy_at_issue = watch.writer_busy() || watch.reader_busy();
    const uint32_t status = bench.finish(status_id).data;
    if (busy_at_issue && (watch.writer_busy() || watch.reader_busy()) &&
        (!(status & kMemtestWaiting) || (status & kMemtestReady)))
        bench.error(what + ": MEMTEST_STATUS reads " + hex(status) + " while the frame store holds a slot, expected waiting");

    // Start a run at once, kept by the engine until the waits are over
    run_memtest(bench, 0x123456, 8192, what);
    if (watch.engine_commands() == 0)
        bench.error(what + ": no memory test command seen at the controller");
    std::printf("  figure memtest_entry first_engine_command %llu last_frame_store_cycle %llu clk_sdram\n",
                (unsigned long long)watch.first_command(), (unsigned long long)watch.last_busy());

    // Move the SDRAM pin clock in the mode, which the controller takes in self-refresh, and test again there
    if (entry == Entry::kMidRead) {
        const uint64_t refreshes = bench.sdram().self_refreshes(), steps = bench.sdram().clock_steps();
        bench.write_ok(kPhaseSdram, 3);
        wait_phase(bench, kPhaseSdram, 3, what);
        check_phase(bench, kPhaseSdram, bench.sdram_phase(), 3, what);
        run_memtest(bench, 0x3FF000, 4096, what + " at SDRAM pin clock step 3");
        bench.write_ok(kPhaseSdram, 0);
        wait_phase(bench, kPhaseSdram, 0, what);
        check_phase(bench, kPhaseSdram, bench.sdram_phase(), 0, what);
        if (bench.sdram().clock_steps() - steps != 6 || bench.sdram().self_refreshes() - refreshes < 2)
            bench.error(what + ": " + std::to_string(bench.sdram().clock_steps() - steps) + " pin clock steps in " +
                        std::to_string(bench.sdram().self_refreshes() - refreshes) +
                        " self-refresh entries, expected 6 in at least 2");
    }

    // The frame under read is delivered and scored whole
    if (reader)
        bench.wait_records(records + 1, what + ": the record of the frame under read at the entry");
    bench.drain(what + ": the records of the last frame");

    // The hold is lost once nothing is held, armed or in flight
    const uint32_t hold = read_ok(bench, kHoldStatus, "HOLD_STATUS");
    if (entry == Entry::kMarkedGrant) {
        const bool lost = plant(bench) == "memtest_hold_kept" ? !(hold & kHoldLost) : (hold & kHoldLost);
        if (!lost || (hold & (kHoldArmed | kHoldInFlight | kHoldHeld)))
            bench.error(what + ": HOLD_STATUS reads " + hex(hold) + ", expected the hold of number 1 lost");
        for (const Hold& h : bench.holds())
            if (h.number == 1 && h.held)
                bench.error(what + ": the marked frame of hold 1 was held in the memory test mode");
    }

    leave_memtest(bench, what);
    if (entry == Entry::kMarkedGrant) {
        // A new number after the mode holds a frame stored after it
        aim_between_grants(bench);
        bench.write_ok(kHoldRequest, 2);
        bench.run_until([&] { return bench.hold_side().held; }, 8 * g.frame_ps(), "the frame held under 2");
        read_ok(bench, kHoldStatus, "HOLD_STATUS");
    }
    bench.check_registers();
    bench.check_end();
    bench.on_sdram_edge(nullptr);
}

// Clip replay into the memory test mode right behind a read-back of the clip. The bridge serves one command at a
// time, so the MODE write is taken only after the answer, by which time the read-back reader has ended.
void memtest_entry_replay_readback(Bench& bench)
{
    const std::string what = "memory test entry from clip replay";
    const Geometry& g = bench.geometry();
    bench.use_self_addressed(true);
    bench.bring_up(Geometry());
    EngineWatch watch(bench);
    bench.on_sdram_edge([&](bfm::SdramPins&) { watch.sample(); });
    bench.wait_records(1, "the first continuous-mode frame record");

    // Record a clip and replay it
    bench.set_clip(true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record");
    const double deadline = bench.now_ps() + 60 * g.frame_ps();
    while (!(read_ok(bench, kStoreStatus, "STORE_STATUS") >> 2 & 1)) {
        if (bench.now_ps() > deadline) {
            bench.error(what + ": no complete clip");
            throw CaseStop("clip record");
        }
        bench.run_for(100 * kUs);
    }
    bench.write_ok(kMode, 3);
    bench.disturb("clip replay");
    bench.run_until([&] { return bench.block_in_frame() && (bench.block_tag() & 0xFF) == 4 && bench.block_row() >= 40; },
                    30 * g.frame_ps(), "slot 4 under replay");

    // Queue MODE 4 right behind a whole-slot read-back
    const uint32_t words = g.width / 3 * g.height;
    std::vector<uint32_t> slot_words(words);
    for (uint32_t i = 0; i < words; ++i)
        slot_words[i] = bench.sdram().peek(9 * kSlotWords + i);
    bvm_tb::ClipTransfer transfer(9, 0, words);
    const int readback = bench.host().clip_read(9, 0, words);
    const int mode = bench.issue_write(kMode, kModeMemtest);
    bench.run_until([&] { return bench.host().done(readback); }, 4.0 * words * 1e4 + 2000 * kUs, "the read-back answer");
    const RegResult mode_answer = bench.finish(mode);
    const uint64_t answered = bench.cycles(kSdram);
    if (mode_answer.status != kStatusOk)
        bench.error(what + ": MODE 4 answered with status " + std::to_string(mode_answer.status));
    bench.disturb("memory test mode");
    const bvm_tb::Response& answer = bench.host().response(readback);
    if (answer.status != 0) {
        bench.error(what + ": CLIP_READ of slot 9 answered with status " + std::to_string(answer.status));
    } else {
        transfer.keep(answer);
        unsigned wrong = 0;
        for (uint32_t i = 0; i < words && transfer.complete(); ++i)
            if (transfer.word(i) != slot_words[i] && wrong++ < 3)
                bench.error(what + ": read-back word " + std::to_string(i) + " reads " + hex(transfer.word(i)) +
                            ", slot 9 held " + hex(slot_words[i]));
        if (!transfer.complete())
            bench.error(what + ": the read-back lacks " + std::to_string(transfer.missing()) + " words");
    }
    bench.note(what + ": the read-back held the clip until clk_sdram cycle " + std::to_string(watch.last_readback()) +
               ", and MODE 4 was answered at cycle " + std::to_string(answered));

    // The clip is gone once the mode is in force
    wait_ready(bench, what);
    run_memtest(bench, 0, 4096, what);
    const int refused = bench.host().clip_read(0, 0, 64);
    bench.run_until([&] { return bench.host().done(refused); }, 2000 * kUs, "the answer to CLIP_READ of slot 0");
    const uint8_t want = plant(bench) == "memtest_clip_kept" ? 0 : kNoClip;
    if (bench.host().response(refused).status != want)
        bench.error(what + ": CLIP_READ of slot 0 answered with status " +
                    std::to_string(bench.host().response(refused).status) + ", expected " + std::to_string(want) +
                    " (no valid clip)");
    const uint32_t store = read_ok(bench, kStoreStatus, "STORE_STATUS");
    if (store >> 2 & 1)
        bench.error(what + ": STORE_STATUS " + hex(store) + " still shows a complete clip");

    bench.drain(what + ": the records of the replayed frame");
    leave_memtest(bench, what);
    bench.check_end();
    bench.on_sdram_edge(nullptr);
}

// A capture clock move across the entry into continuous mode. Phase writes are taken only while capture is
// disabled, so the move must discard nothing: no frame may start while the notice is high, and the first frame
// after the move is captured whole, stored and scored with its chain restarted.
void capture_step_mode_entry(Bench& bench)
{
    const std::string what = "capture clock move across MODE 1";
    const Geometry& g = bench.geometry();
    bench.bring_up(Geometry());
    bench.wait_records(2, "two continuous-mode frame records");

    // Follow the video PLL in a second model, which the plant makes expect the wrong output
    PhaseTrack second("clk_video", 32, plant(bench) == "phase_select" ? 3 : 0);
    bench.on_core_edge([&] {
        const Vbvm_fpga* top = bench.design();
        second.sample(top->pll_video_phase_sel, top->pll_video_phase_dir, top->pll_video_phase_step);
        const std::string fault = second.take_fault();
        if (!fault.empty())
            bench.error(fault);
    });

    // A step is refused in continuous mode
    const uint64_t steps = bench.video_phase().steps_up() + bench.video_phase().steps_down();
    const RegResult refused = bench.write(kPhaseVideo, 1);
    if (refused.status != kStatusSlaveError)
        bench.error(what + ": PHASE_VIDEO write in continuous mode answered with status " +
                    std::to_string(refused.status) + ", expected 1");
    bench.run_for(20 * kUs);
    if (bench.video_phase().steps_up() + bench.video_phase().steps_down() != steps)
        bench.error(what + ": clk_video stepped after a refused write");

    // Open the code counters in idle mode and clear the step flag
    go_idle(bench);
    bench.write_ok(kCodeCountControl, 1);
    bench.run_until([&] { return (read_ok(bench, kCodeCountControl, "CODE_COUNT_CONTROL") & 3) == 3; }, 200 * kUs,
                    "the code counters open");
    bench.write_ok(kVideoStatus, kVideoStepDiscard);
    const Counts before = bench.read_counts();

    // Move 12 steps from row 100 of a frame, and enter continuous mode during the move
    bench.run_until([&] { return bench.receiver().row() == 100; }, 3 * g.frame_ps(), "row 100 at the receiver");
    const int frame = bench.receiver().frame();
    bench.write_ok(kPhaseVideo, 12);
    const size_t starts = bench.starts().size();
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode during a capture clock move");
    const bool moving = bench.video_phase().offset() != 12;
    if (!moving)
        bench.error(what + ": the move had ended when MODE 1 was answered");
    wait_phase(bench, kPhaseVideo, 12, what);
    check_phase(bench, kPhaseVideo, bench.video_phase(), 12, what);

    // The next whole frame is stored and scored, and nothing is discarded
    bench.wait_records(bench.frame_records() + 2, what + ": two frames scored after the move");
    check_restart_after(bench, starts, what);
    for (size_t i = starts; i < bench.starts().size(); ++i)
        if (bench.starts()[i].source == frame)
            bench.error(what + ": source frame " + std::to_string(frame) + ", under way when the move began, reached the block");
    bench.write_ok(kCodeCountControl, 0);
    bench.run_until([&] { return (read_ok(bench, kCodeCountControl, "CODE_COUNT_CONTROL") & 3) == 2; }, 200 * kUs,
                    "the code counters closed");
    const uint32_t discarded = read_ok(bench, kFramesDiscarded, "FRAMES_DISCARDED");
    const uint32_t video = read_ok(bench, kVideoStatus, "VIDEO_STATUS");
    const uint32_t flag = plant(bench) == "step_flag" ? 0 : kVideoStepDiscard;
    if (discarded != 0 || (video & kVideoStepDiscard) == flag)
        bench.error(what + ": FRAMES_DISCARDED reads " + std::to_string(discarded) + " and VIDEO_STATUS " + hex(video) +
                    ", expected no frame discarded by the move");
    bench.check_video(before, 0, 0, what);
    std::printf("  figure capture_move frame %d discarded %u steps_up %llu\n", frame, discarded,
                (unsigned long long)bench.video_phase().steps_up());
    bench.on_core_edge(nullptr);
    bench.check_end();
}

// An SDRAM-domain reset that cuts a move of the SDRAM pin clock. The bench requires CKE low for 2 us after the end of
// every SDRAM-domain reset, and this case makes sure that the reset met the part in self-refresh in mid-move, that
// the initialization ran again in full and that the memory then works at the new phase.
void sdram_reset_cuts_pin_step(Bench& bench)
{
    const std::string what = "SDRAM reset in a pin clock move";
    bench.bring_up(Geometry());
    go_idle(bench);
    check_phase(bench, kPhaseSdram, bench.sdram_phase(), 0, what + ", at rest");

    // Watch for SELF REFRESH, and for the state of the move when the reset asserts
    const size_t wakes = bench.cke_wakes().size();
    const uint64_t restarts = bench.sdram_restarts();
    bool asleep = false;
    int offset_at_reset = -1;
    bench.on_sdram_edge([&](bfm::SdramPins& pins) {
        asleep = asleep || bfm::self_refresh_command(pins);
        if (offset_at_reset < 0 && bench.cke_wakes().size() > wakes)
            offset_at_reset = int(bench.sdram_phase().offset());
    });

    // Start the move of 20 steps and reset the SDRAM domain once the part is in self-refresh
    bench.write_ok(kPhaseSdram, 20);
    bench.run_until([&] { return asleep; }, 200 * kUs, "SELF REFRESH at the pins after the PHASE_SDRAM write");

    // Let the move end first under the plant, so that the reset cuts nothing
    if (plant(bench) == "reset_after_move")
        wait_phase(bench, kPhaseSdram, 20, what + ", planted wait");
    const unsigned offset_at_write = bench.sdram_phase().offset();
    bench.note(what + ": SELF REFRESH at the pins with clk_sdram_pin at step " + std::to_string(offset_at_write) +
               ", writing SOFT_RESET 0x2");
    bench.soft_reset(kResetSdram);
    bench.on_sdram_edge(nullptr);

    // The reset must have cut the move with the part in self-refresh
    if (bench.cke_wakes().size() != wakes + 1 || bench.sdram_restarts() != restarts + 1) {
        bench.error(what + ": " + std::to_string(bench.cke_wakes().size() - wakes) +
                    " SDRAM-domain resets seen at the pins, expected 1");
        throw CaseStop("SDRAM-domain reset");
    }
    const CkeWake wake = bench.cke_wakes()[wakes];
    char at[32];
    std::snprintf(at, sizeof at, "%.3f us", wake.assert_ps / kUs);
    if (!wake.in_self_refresh || offset_at_reset < 0 || offset_at_reset >= 20)
        bench.error(what + ": the reset asserted at " + at + " with the part " +
                    (wake.in_self_refresh ? "in" : "outside") + " self-refresh and clk_sdram_pin at step " +
                    std::to_string(offset_at_reset) + ", so it cut no move");
    else
        bench.note(what + ": the reset asserted at " + at + " in self-refresh, clk_sdram_pin at step " +
                   std::to_string(offset_at_reset));

    // The initialization runs again in full from the rise of CKE
    if (wake.release_ps < 0 || wake.rise_ps < 0 || wake.precharge_ps < 0 || !bench.sdram().initialized()) {
        bench.error(what + ": no initialization seen after the reset");
        throw CaseStop("SDRAM initialization");
    }
    const double low_us = (wake.rise_ps - wake.release_ps) / kUs;
    const double high_cycles = (wake.precharge_ps - wake.rise_ps) / kSdramPs;
    if (high_cycles < kInitCycles)
        bench.error(what + ": CKE high for " + std::to_string(int(high_cycles)) +
                    " clk_sdram cycles before PRE all, expected at least " + std::to_string(int(kInitCycles)));
    std::printf("  figure sdram_reset_cuts_pin_step offset_at_reset %d cke_low_after_release_us %.3f "
                "cke_high_before_precharge_cycles %.0f\n",
                offset_at_reset, low_us, high_cycles);

    // The move ends after the initialization, and the memory works at the new phase
    wait_phase(bench, kPhaseSdram, 20, what);
    check_phase(bench, kPhaseSdram, bench.sdram_phase(), 20, what);
    bench.write_ok(kMode, kModeMemtest);
    bench.disturb("memory test mode");
    wait_ready(bench, what);
    run_memtest(bench, 0x2FF000, 4096, what + " at SDRAM pin clock step 20");
    leave_memtest(bench, what);
    bench.check_registers();
    bench.check_end();
}

// Windows at random positions, the video window round the period, and a stray mode register set at a failing
// step that the sweep meets before a passing one
SdramWindows draw_sdram(bvm::Random& random, bool stray_kept)
{
    SdramWindows windows;
    windows.stray_kept = stray_kept;
    for (;;) {
        windows.read = {48, random.below(48), 7 + random.below(7)};
        windows.command = windows.read.widened(2);
        int last_pass = -1;
        for (unsigned step = 0; step < 48; ++step)
            if (windows.read.contains(step))
                last_pass = int(step);
        windows.stray_step = -1;
        for (int step = 0; step < last_pass; ++step)
            if (!windows.command.contains(unsigned(step)))
                windows.stray_step = step;
        if (windows.stray_step >= 0)
            return windows;
    }
}

PhaseWindow draw_video(bvm::Random& random, unsigned width)
{
    return {32, (32 - 1 - random.below(width - 1)) % 32, width};
}

// The host tool's calibrate command through the pipe transport, judged against windows that only the testbench
// knows. With a video window narrower than the minimum it must fail and restore the build-time phases.
void calibrate_pipe(Bench& bench, const Geometry& geometry, bool narrow)
{
    const std::string what = narrow ? "calibration with a narrow video window" : "calibration";
    bvm::Random random(bench.options().seed * 7717 + 3);
    SdramWindows sdram = draw_sdram(random, plant(bench) == "stray_kept");
    VideoWindow video;
    video.window = draw_video(random, narrow ? 3 : 8 + random.below(9));

    bench.bring_up(geometry);
    bench.wait_records(1, "the first continuous-mode frame record");
    go_idle(bench);

    // Arm the windows in idle mode, so that no frame of the bench's own is stored outside them
    bench.on_sdram_edge([&](bfm::SdramPins& pins) { sdram.apply(bench.sdram_phase().offset(), pins, bench.sdram()); });
    bench.on_video_edge([&](uint16_t& luma, uint16_t& chroma) {
        video.apply(bench.video_phase().offset(), luma, chroma);
    });
    serve_pipe(bench, false, {}, false);
    bench.set_polling(true);

    // Judge the phases left by the host
    const unsigned sdram_offset = bench.sdram_phase().offset(), video_offset = bench.video_phase().offset();
    if (narrow) {
        check_phase(bench, kPhaseSdram, bench.sdram_phase(), 0, what);
        check_phase(bench, kPhaseVideo, bench.video_phase(), 0, what);
    } else {
        check_phase(bench, kPhaseSdram, bench.sdram_phase(), sdram_offset, what);
        check_phase(bench, kPhaseVideo, bench.video_phase(), video_offset, what);
        if (sdram.read.distance(sdram_offset) > 1)
            bench.error(what + ": clk_sdram_pin left at step " + std::to_string(sdram_offset) +
                        ", more than one step from the centre of the read window, " + sdram.read.text());
        if (video.window.distance(video_offset) > 1)
            bench.error(what + ": clk_video left at step " + std::to_string(video_offset) +
                        ", more than one step from the centre of the capture window, " + video.window.text());
    }
    if (sdram.strays() == 0)
        bench.error(what + ": the stray mode register set at step " + std::to_string(sdram.stray_step) +
                    " was never taken");
    if (sdram.strays() != 0 && bench.sdram().cas_latency() != 3)
        bench.error(what + ": the SDRAM model ends with CAS latency " + std::to_string(bench.sdram().cas_latency()) +
                    ", so the mode register was not loaded again after the stray set");
    if (sdram.missampled() == 0 || video.flipped() == 0)
        bench.error(what + ": the sweep met no mis-sampled SDRAM command or no failing timing code");

    // Score frames at the phases found
    if (!narrow) {
        const size_t starts = bench.starts().size();
        bench.write_ok(kMode, 1);
        bench.disturb("continuous mode at the calibrated phases");
        bench.wait_records(bench.frame_records() + 2, what + ": two frames scored at the calibrated phases");
        check_restart_after(bench, starts, what);
    }
    bench.note(what + ": SDRAM read window " + sdram.read.text() + ", command window " + sdram.command.text() +
               ", stray mode register at step " + std::to_string(sdram.stray_step) + ", capture window " +
               video.window.text());
    std::printf("  figure calibrate sdram_centre %u sdram_width %u sdram_step %u video_centre %u video_width %u "
                "video_step %u strays %llu missampled %llu flipped_codes %llu\n",
                sdram.read.centre(), sdram.read.width, sdram_offset, video.window.centre(), video.window.width,
                video_offset, (unsigned long long)sdram.strays(), (unsigned long long)sdram.missampled(),
                (unsigned long long)video.flipped());
    bench.check_end();
    bench.on_sdram_edge(nullptr);
    bench.on_video_edge(nullptr);
}

RegisterCase mid_write("memtest_entry_mid_write", [](Bench& b) { memtest_entry(b, Entry::kMidWrite); }, true);
RegisterCase mid_read("memtest_entry_mid_read", [](Bench& b) { memtest_entry(b, Entry::kMidRead); }, true);
RegisterCase marked("memtest_entry_marked_grant", [](Bench& b) { memtest_entry(b, Entry::kMarkedGrant); }, true);
RegisterCase replay("memtest_entry_replay_readback", memtest_entry_replay_readback, true);
RegisterCase move("capture_step_mode_entry", capture_step_mode_entry, true);
RegisterCase cut_step("sdram_reset_cuts_pin_step", sdram_reset_cuts_pin_step, true);
RegisterCase calibrate_small("calibrate_pipe", [](Bench& b) { calibrate_pipe(b, Geometry(), false); }, false);
RegisterCase calibrate_narrow("calibrate_pipe_narrow", [](Bench& b) { calibrate_pipe(b, Geometry(), true); }, false);
RegisterCase calibrate_full("calibrate_pipe_full", [](Bench& b) {
    b.keep_full_size_sources(8);
    calibrate_pipe(b, full_size(), false);
}, false);

}  // namespace
}  // namespace top
