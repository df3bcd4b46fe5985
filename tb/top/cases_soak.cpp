// Unattended session under link and domain faults

#include <cstdio>
#include <fstream>
#include <iterator>
#include <string>
#include <utility>
#include <vector>

#include "bench.h"
#include "bvm/regs.h"

namespace top {
namespace {

constexpr double kUs = 1e6;

// Faults at random times while the host's session runs through the pipes. They come in rounds, each of which
// holds every kind in a random order. The next fault waits 3 to 9 ms, a few of the host's time-outs at the speed
// of the simulation, and until two more frame records have passed the pipe, or six after a reset, because the
// host loads and reads back its parameters and tables after every reset before it reads results again.
class SoakFaults {
public:
    enum Kind { kGlitch, kShortTxe, kLinkReset, kCoreReset, kBoardReset, kVideo, kKinds };

    SoakFaults(Bench& bench, uint64_t seed) : bench_(bench), random_(seed * 7919 + 13) {}

    // Begin once the host's session reads results, after its own set-up
    void start() { next_ps_ = bench_.now_ps() + 3000 * kUs; }
    bool started() const { return next_ps_ > 0; }

    void tick()
    {
        if (!started())
            return;
        const double now = bench_.now_ps();
        if (short_txe_until_ > 0 && now > short_txe_until_) {
            bench_.host().allow_short_txe(false);
            bench_.configure_host(usual_);
            short_txe_until_ = 0;
        }
        if (lock_back_at_ > 0 && now > lock_back_at_) {
            bench_.set_pll_usb_lock(true);
            lock_back_at_ = 0;
        }
        if (button_up_at_ > 0 && now > button_up_at_) {
            bench_.set_btn(false);
            bench_.disturb("board reset");
            button_up_at_ = 0;
        }
        if (now < next_ps_ || short_txe_until_ > 0 || lock_back_at_ > 0 || button_up_at_ > 0 ||
            bench_.frame_records() < records_needed_)
            return;
        next_ps_ = now + (3000 + random_.below(6000)) * kUs;
        draw(now);
    }

    // Take out the faults still in force, so that the testbench can read the rest of the records
    void settle()
    {
        bench_.host().allow_short_txe(false);
        if (lock_back_at_ > 0)
            bench_.set_pll_usb_lock(true);
        if (button_up_at_ > 0) {
            bench_.set_btn(false);
            bench_.disturb("board reset");
        }
        lock_back_at_ = button_up_at_ = short_txe_until_ = 0;
    }

    unsigned count(Kind kind) const { return counts_[kind]; }

    void print() const
    {
        std::printf("  figure soak_faults glitches %u short_txe %u link_resets %u core_resets %u board_resets %u "
                    "video_faults %u\n",
                    counts_[kGlitch], counts_[kShortTxe], counts_[kLinkReset], counts_[kCoreReset],
                    counts_[kBoardReset], counts_[kVideo]);
    }

private:
    void draw(double now)
    {
        // Fill a new round, three clock stops and one fault of every other kind, in a random order
        if (round_.empty()) {
            round_ = {kGlitch, kGlitch, kGlitch, kShortTxe, kLinkReset, kCoreReset, kBoardReset, kVideo};
            for (size_t i = round_.size(); i > 1; --i)
                std::swap(round_[i - 1], round_[random_.below(unsigned(i))]);
        }
        const Kind kind = round_.back();
        switch (kind) {
        case kGlitch:
            bench_.glitch_ft600_clock(1 + random_.below(20));
            break;
        case kShortTxe: {
            usual_.seed = uint32_t(bench_.options().seed);
            usual_.txe_busy_percent = 10;
            bvm_tb::Ft600Config pulses = usual_;
            pulses.txe_busy_percent = 20;
            pulses.txe_busy_max = 2;
            bench_.host().allow_short_txe(true);
            bench_.configure_host(pulses);
            short_txe_until_ = now + 50 * kUs;
            bench_.note("one-cycle TXE# pulses for 50 us");
            break;
        }
        case kLinkReset:
            bench_.set_pll_usb_lock(false);
            lock_back_at_ = now + 2 * kUs;
            break;
        case kCoreReset: {
            // Reset the core with the block inside a frame, so that no record is being written, and only while
            // the host has no command open, so that the bridge's copy is never taken from a lost command
            const unsigned last = bench_.geometry().height - 60;
            if (!bench_.relayed_idle() || !bench_.hidden_idle() || bench_.host().queued_words() != 0 ||
                !bench_.block_in_frame() || bench_.block_row() < 20 || bench_.block_row() >= last) {
                next_ps_ = now + 5 * kUs;
                return;
            }
            bench_.note("core reset behind the host's back");
            bench_.hidden_write(kSoftReset, kResetCore);
            break;
        }
        case kBoardReset:
            bench_.note("board reset button pressed for 10 us");
            bench_.set_btn(true);
            button_up_at_ = now + 10 * kUs;
            break;
        case kVideo: {
            const int source = bench_.next_stored_frame(1);
            bench_.disturb("fault planned", source);
            bench_.receiver().corrupt_sav(source, int(bench_.geometry().height / 2), 0x0C);
            bench_.note("sync error planned in source frame " + std::to_string(source));
            break;
        }
        case kKinds:
            return;
        }
        round_.pop_back();
        ++counts_[kind];
        records_needed_ = bench_.frame_records() + (kind == kCoreReset || kind == kBoardReset ? 6 : 2);
    }

    Bench& bench_;
    bvm::Random random_;
    bvm_tb::Ft600Config usual_;
    double next_ps_ = 0;
    double short_txe_until_ = 0;
    double lock_back_at_ = 0;
    double button_up_at_ = 0;
    std::vector<Kind> round_;
    unsigned records_needed_ = 0;
    unsigned counts_[kKinds] = {};
};

// Write the records that the host received through the pipe, one JSON object a line, for the comparison with the
// session log
void write_records(Bench& bench, size_t from, const std::string& path)
{
    std::ofstream out(path);
    if (!out) {
        bench.error("cannot write " + path);
        return;
    }
    const std::vector<bvm::Record>& records = bench.matched_records();
    for (size_t i = from; i < records.size(); ++i) {
        out << "{\"sequence\":" << bench.matched_sequences()[i] << ",\"words\":[";
        for (size_t k = 0; k < records[i].words.size(); ++k)
            out << (k ? "," : "") << records[i].words[k];
        out << "]}\n";
    }
}

// The host's session at 240 x 240 through the pipes, under random faults of the link and the domains. With the
// soak_drop plant, the testbench draws no fault and, from 3 ms after the session's first RESULT_READ, takes the
// acknowledgement out of every RESULT_READ for 150 ms instead, so that the block drops records and the session
// must fail. A board reset in the stall would empty the result FIFO and hide the plant.
void session_soak(Bench& bench)
{
    const bool plant_drop = bench.options().plant == "soak_drop";
    bench.allow_drops(plant_drop);
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");
    bench.tolerate_link_faults(true);

    SoakFaults faults(bench, bench.options().seed);
    const size_t before = bench.matched_records().size();
    double plant_from = 0;
    bool planted = false;
    serve_pipe(bench, false, [&] {
        if (!plant_drop && !faults.started() && bench.relayed_result_reads() != 0)
            faults.start();
        faults.tick();
        if (plant_drop && plant_from == 0 && bench.relayed_result_reads() != 0)
            plant_from = bench.now_ps() + 3000 * kUs;
        if (plant_drop && !planted && plant_from != 0 && bench.now_ps() > plant_from) {
            bench.note("acknowledgements taken out of the host's RESULT_READs for 150 ms");
            bench.strip_acknowledgements(true);
            bench.after(150000 * kUs, [&] { bench.strip_acknowledgements(false); });
            planted = true;
        }
    });
    faults.settle();
    bench.strip_acknowledgements(false);
    const size_t through_pipe = bench.matched_records().size() - before;
    if (!bench.options().records_out.empty())
        write_records(bench, before, bench.options().records_out);

    // Read every register against the model and the mirror of the writes, then the rest of the records
    bench.resync("the end of the session");
    bench.set_polling(true);
    const uint32_t dropped = bench.read(bvm::reg::kDroppedRecords).data;
    bench.check_registers();
    bench.check_end();
    faults.print();
    std::printf("  figure soak records_through_pipe %zu relays_cut %u link_resends %u dropped_records %u "
                "frames_whole %u\n",
                through_pipe, bench.relays_cut(), bench.link_resends(), dropped, bench.processed());
    if (plant_drop && dropped == 0)
        bench.error("the planted stall of the acknowledgements dropped no record");
    if (!plant_drop && dropped != 0)
        bench.error("DROPPED_RECORDS reads " + std::to_string(dropped) + " after the session");
    for (int kind = 0; kind < SoakFaults::kKinds && !plant_drop; ++kind)
        if (faults.count(SoakFaults::Kind(kind)) == 0)
            bench.error("the soak drew no fault of kind " + std::to_string(kind));
}

RegisterCase reg_soak("session_soak", session_soak, false);

}  // namespace
}  // namespace top
