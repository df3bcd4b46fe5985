// Pipe transport, clip sign-off and continuous session runs

#include <fcntl.h>
#include <unistd.h>

#include <cerrno>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "bench.h"
#include "bvm/record.h"
#include "bvm/regs.h"

namespace top {
namespace {

constexpr double kUs = 1e6;
constexpr uint32_t kSlotWords = 691200;

struct Window {
    uint64_t sdram_edges = 0;
    uint64_t data_edges = 0;
    uint64_t busy_edges = 0;
};

// Words of one CLIP_READ answer that differ from the slot in the SDRAM model
unsigned check_against_memory(Bench& bench, const bvm_tb::Response& response)
{
    unsigned differ = 0;
    for (const bvm_tb::ClipChunk& chunk : response.chunks) {
        if (!chunk.complete || !chunk.check_ok)
            continue;
        for (unsigned i = 0; i < chunk.words.size(); ++i) {
            const uint32_t address = uint32_t(response.clip_slot & 0x1F) * kSlotWords + chunk.offset + i;
            if (chunk.words[i] != bench.sdram().peek(address) && differ++ < 3)
                bench.error("CLIP_READ of slot " + std::to_string(response.clip_slot) + ": word " +
                            std::to_string(chunk.offset + i) + " differs from the SDRAM model");
        }
    }
    return differ;
}

void print_answers(Bench& bench)
{
    uint64_t words = 0, cycles = 0, answer_words = 0;
    for (int id : bench.clip_answers()) {
        const bvm_tb::Response& r = bench.host().response(id);
        const uint64_t answer = r.done_cycle - r.header_cycle + 1;
        std::printf("  figure clip_read slot %u offset %u count %u status %u answer_words %u usb_cycles %llu "
                    "issue_to_end %llu\n",
                    r.clip_slot, r.clip_offset, r.clip_count, r.status, r.words, (unsigned long long)answer,
                    (unsigned long long)(r.done_cycle - r.issue_cycle));
        if (r.status != 0)
            continue;
        words += r.clip_count;
        answer_words += r.words;
        cycles += answer;
    }
    if (cycles == 0) {
        bench.error("no granted CLIP_READ answer passed through the pipe");
        return;
    }
    std::printf("  figure readback_rate words %llu usb_words %llu usb_cycles %llu words_per_usb_cycle %.3f "
                "usb_words_per_usb_cycle %.3f\n",
                (unsigned long long)words, (unsigned long long)answer_words, (unsigned long long)cycles,
                double(words) / double(cycles), double(answer_words) / double(cycles));
}

// Read one slot back with the testbench's own host while the replay runs, and measure the SDRAM and the link
void readback_beside_replay(Bench& bench, unsigned slot, uint32_t count)
{
    bench.write_ok(kMode, 3);
    bench.note("clip replay with no end, then CLIP_READ of slot " + std::to_string(slot) + " beside it");
    const double frame_ps = 1e12 / 148.5e6 * bench.geometry().line_total * bench.geometry().frame_lines;
    bench.run_until([&] { return bench.block_in_frame() && (bench.block_tag() >> 8) != 0; }, 8 * frame_ps,
                    "a replayed clip frame at the block");

    const uint64_t edges = bench.cycles(kSdram), data = bench.sdram().data_edges(), busy = bench.sdram().busy_edges();
    const uint64_t frames = bench.processed();
    const int id = bench.host().clip_read(uint16_t(slot), 0, count);
    // Allow 50 ns a word, which is 0.2 words per clk_usb cycle, below the
    // rate under the host's TXE# back-pressure
    bench.run_until([&] { return bench.host().done(id); }, 5.0 * count * 1e4 + 2000 * kUs, "the CLIP_READ answer");
    const uint64_t span = bench.cycles(kSdram) - edges;
    const bvm_tb::Response& r = bench.host().response(id);
    const uint64_t answer = r.done_cycle - r.header_cycle + 1;
    if (r.status != 0)
        bench.error("CLIP_READ beside the replay answered with status " + std::to_string(r.status));
    check_against_memory(bench, r);
    const bool replaying = bench.processed() > frames || bench.block_in_frame();
    if (!replaying)
        bench.error("the replay did not run during the read-back");
    std::printf("  figure readback_beside_replay words %u usb_cycles %llu words_per_usb_cycle %.3f "
                "data_occupancy %.2f %% busy_occupancy %.2f %% frames_replayed %llu\n",
                count, (unsigned long long)answer, double(count) / double(answer),
                100.0 * double(bench.sdram().data_edges() - data) / double(span),
                100.0 * double(bench.sdram().busy_edges() - busy) / double(span),
                (unsigned long long)(bench.processed() - frames));
}

void signoff_pipe(Bench& bench, const Geometry& geometry, uint32_t beside_count)
{
    bench.bring_up(geometry);
    bench.wait_records(1, "the first continuous-mode frame record");
    serve_pipe(bench, true);
    bench.set_polling(true);
    readback_beside_replay(bench, 5, beside_count);
    if (bench.options().block_read_fault_slot >= 0 && bench.faulty_frames_seen() == 0)
        bench.error("the planted block-read fault never reached the block");
    if (bench.sdram().unnoted_reads() != 0)
        bench.error(std::to_string(bench.sdram().unnoted_reads()) + " SDRAM READs were not named by the controller");
    std::printf("  figure sdram_reads block %llu other %llu corrupted %llu\n",
                (unsigned long long)bench.sdram().block_reads(), (unsigned long long)bench.sdram().other_reads(),
                (unsigned long long)bench.sdram().corrupted_reads());
    bench.check_end();
}

// Corrupt one word of the n-th marked frame, counted from 1, on the block reader's reads only. The word lies in
// the middle of the frame, which the reader cannot have reached when the frame starts at the block, because it
// runs ahead of the block by no more than the pixel FIFO.
class MarkedFault {
public:
    MarkedFault(Bench& bench, unsigned target) : bench_(bench), target_(target) {}

    void watch()
    {
        if (bench_.frame_starts() != starts_) {
            starts_ = bench_.frame_starts();
            const uint16_t tag = bench_.block_tag();
            if ((tag >> 5 & 3) != 0 && ++marked_ == target_ && bench_.block_in_frame()) {
                slot_ = tag & 0x1F;
                word_ = bench_.geometry().width / 3 * bench_.geometry().height / 2;
                bench_.corrupt_block_read(slot_, word_, 0x1);
                armed_ = true;
                bench_.note("block-read fault armed on word " + std::to_string(word_) + " of slot " +
                            std::to_string(slot_) + " for marked frame " + std::to_string(marked_));
            }
        }

        // Take the fault out once the frame has left the block, so that the next frame of the slot reads clean
        if (armed_ && !bench_.block_in_frame()) {
            bench_.corrupt_block_read(slot_, word_, 0);
            armed_ = false;
        }
    }

    unsigned target() const { return target_; }
    unsigned slot() const { return slot_; }
    uint32_t word() const { return word_; }

private:
    Bench& bench_;
    unsigned target_;
    uint64_t starts_ = 0;
    unsigned marked_ = 0;
    unsigned slot_ = 0;
    uint32_t word_ = 0;
    bool armed_ = false;
};

// Print what the testbench compared in a session, for the run script
void print_session_counts(Bench& bench, size_t through_pipe)
{
    const std::vector<bvm::Record>& records = bench.matched_records();
    const std::vector<int>& starts = bench.matched_starts();
    unsigned frame_records = 0;
    std::set<int> sources;
    for (size_t i = 0; i < records.size(); ++i)
        if (records[i].header().type == bvm::kTypeFrame) {
            ++frame_records;
            if (starts[i] >= 0)
                sources.insert(bench.starts()[size_t(starts[i])].source);
        }

    // Require a compared frame record for every frame that reached the block whole
    unsigned unchecked = 0;
    for (const Processed& frame : bench.processed_frames())
        if (!sources.count(frame.source) && unchecked++ < 4)
            bench.error("source frame " + std::to_string(frame.source) +
                        " reached the block whole, and no frame record of it was compared with the model");

    // Count the marked grants and the holds
    unsigned marked = 0;
    for (const FrameStart& start : bench.starts())
        marked += start.hold > 0;
    unsigned held = 0, scored = 0, lost = 0;
    for (const Hold& hold : bench.holds()) {
        held += hold.held;
        scored += hold.held && hold.scored;
        lost += hold.lost;
    }
    std::printf("  figure session frames_whole %u frame_records %u map_records %zu records %zu "
                "records_through_pipe %zu unchecked_frames %u\n",
                bench.processed(), frame_records, records.size() - frame_records, records.size(), through_pipe,
                unchecked);
    std::printf("  figure session_holds marked %u held %u scored %u lost %u faulty_frames %llu\n", marked, held,
                scored, lost, (unsigned long long)bench.faulty_frames_seen());
}

// Continuous session of the host tool through the pipe transport
void session_pipe(Bench& bench, const Geometry& geometry)
{
    // Take out the fault that the option armed on a slot, and aim it at a marked frame instead
    std::unique_ptr<MarkedFault> fault;
    const int target = bench.options().block_read_fault_slot;
    if (target >= 0) {
        bench.corrupt_block_read(unsigned(target), 1000, 0);
        if (target == 0)
            bench.error("--block-read-fault names the marked frame from 1 in the session cases");
        fault.reset(new MarkedFault(bench, unsigned(target)));
        bench.on_core_edge([&] { fault->watch(); });
    }

    bench.bring_up(geometry);
    bench.wait_records(1, "the first continuous-mode frame record");
    const size_t before = bench.matched_records().size();
    serve_pipe(bench, false);
    const size_t through_pipe = bench.matched_records().size() - before;

    // Read the block's drop counters past the host, then the rest of the records
    bench.set_polling(true);
    const uint32_t dropped_records = bench.read(bvm::reg::kDroppedRecords).data;
    const uint32_t dropped_frames = bench.read(bvm::reg::kDroppedFrames).data;
    std::printf("  figure session_drops dropped_records %u dropped_frames %u\n", dropped_records, dropped_frames);
    if (dropped_records != 0)
        bench.error("DROPPED_RECORDS reads " + std::to_string(dropped_records) + " after the session");
    bench.check_end();
    bench.drain("the records of the frame that ended last");
    bench.on_core_edge(nullptr);

    if (fault) {
        if (bench.faulty_frames_seen() != 1)
            bench.error("the planted block-read fault reached the block in " +
                        std::to_string(bench.faulty_frames_seen()) + " frames, expected 1");
        std::printf("  figure session_fault marked_frame %u slot %u word %u\n", fault->target(), fault->slot(),
                    fault->word());
    }
    if (bench.sdram().unnoted_reads() != 0)
        bench.error(std::to_string(bench.sdram().unnoted_reads()) + " SDRAM READs were not named by the controller");
    print_session_counts(bench, through_pipe);
}

RegisterCase signoff_small("signoff_pipe", [](Bench& b) { signoff_pipe(b, Geometry(), 19200); }, false);
RegisterCase signoff_full("signoff_pipe_full", [](Bench& b) {
    // Keep every source frame that a replayed slot can still hold. The replay
    // falls two source frames behind per slot, and the read-back of the whole
    // clip takes about 30 more, so the endless replay after it reads slot 0
    // about 95 source frames after it was recorded.
    b.keep_full_size_sources(128);
    signoff_pipe(b, full_size(), kSlotWords);
}, false);
RegisterCase session_small("session_pipe", [](Bench& b) { session_pipe(b, Geometry()); }, false);
RegisterCase session_full("session_pipe_full", [](Bench& b) {
    b.keep_full_size_sources(24);
    session_pipe(b, full_size());
}, false);

}  // namespace

// Serve the host of the other end of two named pipes until it closes its end
void serve_pipe(Bench& bench, bool clip, const std::function<void()>& tick, bool readbacks)
{
    const Options& options = bench.options();
    if (options.pipe_in.empty() || options.pipe_out.empty()) {
        bench.error("the pipe cases need --pipe-in and --pipe-out");
        throw CaseStop("no pipes named");
    }

    // Let the testbench's own commands end
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, "the testbench's own commands to end");
    bench.run_for(20 * kUs);
    bench.set_clip(clip);

    // Open the host's pipe first, which releases the host's own open of it
    const int in = open(options.pipe_in.c_str(), O_RDONLY | O_NONBLOCK);
    if (in < 0) {
        bench.error("cannot open " + options.pipe_in + ": " + std::strerror(errno));
        throw CaseStop("pipe");
    }
    bench.note("waiting for the host to open " + options.pipe_out);
    const int out = open(options.pipe_out.c_str(), O_WRONLY);
    if (out < 0) {
        close(in);
        bench.error("cannot open " + options.pipe_out + ": " + std::strerror(errno));
        throw CaseStop("pipe");
    }
    bench.note("pipe transport open, serving the host");

    std::vector<uint8_t> to_host;
    bench.host().on_word([&](uint16_t word) {
        if (!bench.relay_word())
            return;
        to_host.push_back(uint8_t(word));
        to_host.push_back(uint8_t(word >> 8));
    });

    // Count SDRAM use while a relayed CLIP_READ is open
    Window readback;
    bool answering = false;
    uint64_t edges_at = 0, data_at = 0, busy_at = 0;

    std::vector<uint8_t> from_host;
    std::vector<uint16_t> words;
    uint64_t commands = 0;
    size_t compared = bench.clip_answers().size();
    const uint64_t start = bench.cycles(kUsb);
    uint64_t polled = start;
    bool closed = false;
    while (!closed) {
        bench.step();
        if (bench.cycles(kUsb) - polled < 32)
            continue;
        polled = bench.cycles(kUsb);

        // Send the bridge's words
        size_t sent = 0;
        while (sent < to_host.size()) {
            const ssize_t n = write(out, to_host.data() + sent, to_host.size() - sent);
            if (n < 0 && errno != EINTR) {
                bench.error(std::string("write to the host pipe failed: ") + std::strerror(errno));
                closed = true;
                break;
            }
            sent += n > 0 ? size_t(n) : 0;
        }
        to_host.clear();

        // Take the host's words and relay every whole command
        uint8_t buffer[4096];
        const ssize_t n = read(in, buffer, sizeof buffer);
        if (n == 0) {
            closed = true;
        } else if (n > 0) {
            from_host.insert(from_host.end(), buffer, buffer + n);
            size_t whole = from_host.size() & ~size_t(1);
            for (size_t i = 0; i < whole; i += 2)
                words.push_back(uint16_t(from_host[i] | from_host[i + 1] << 8));
            from_host.erase(from_host.begin(), from_host.begin() + long(whole));
            while (!words.empty() && words.size() >= bvm_tb::Ft600Host::command_words(words[0])) {
                const size_t length = bvm_tb::Ft600Host::command_words(words[0]);
                bench.relay(std::vector<uint16_t>(words.begin(), words.begin() + long(length)));
                words.erase(words.begin(), words.begin() + long(length));
                ++commands;
            }
        } else if (errno != EAGAIN && errno != EINTR) {
            bench.error(std::string("read from the host pipe failed: ") + std::strerror(errno));
            closed = true;
        }

        // Count the SDRAM edges of every CLIP_READ in flight
        const bool open_now = bench.relayed_clip_open();
        if (open_now && !answering) {
            edges_at = bench.cycles(kSdram);
            data_at = bench.sdram().data_edges();
            busy_at = bench.sdram().busy_edges();
        } else if (!open_now && answering) {
            readback.sdram_edges += bench.cycles(kSdram) - edges_at;
            readback.data_edges += bench.sdram().data_edges() - data_at;
            readback.busy_edges += bench.sdram().busy_edges() - busy_at;
        }
        answering = open_now;

        // Compare each granted answer with the SDRAM model while its slot still holds the frame
        for (; compared < bench.clip_answers().size(); ++compared) {
            const bvm_tb::Response& r = bench.host().response(bench.clip_answers()[compared]);
            if (r.status == 0)
                check_against_memory(bench, r);
        }

        if (tick)
            tick();
        if (options.usb_cycle_limit != 0 && bench.cycles(kUsb) - start > options.usb_cycle_limit) {
            bench.error("the host did not close its pipe within " + std::to_string(options.usb_cycle_limit) +
                        " clk_usb cycles");
            closed = true;
        }
    }
    close(in);
    close(out);
    bench.host().on_word(nullptr);
    if (!words.empty() || !from_host.empty())
        bench.error("the host closed its pipe inside a command");
    if (!bench.relayed_idle())
        bench.error("the host closed its pipe with a command unanswered");
    bench.note("host closed its pipe after " + std::to_string(commands) + " commands, " +
               std::to_string(bench.cycles(kUsb) - start) + " clk_usb cycles");

    if (readbacks)
        print_answers(bench);
    if (readback.sdram_edges != 0)
        std::printf("  figure sdram_during_readback data_occupancy %.2f %% busy_occupancy %.2f %% over %llu edges\n",
                    100.0 * double(readback.data_edges) / double(readback.sdram_edges),
                    100.0 * double(readback.busy_edges) / double(readback.sdram_edges),
                    (unsigned long long)readback.sdram_edges);
}

}  // namespace top
