// Result record FIFO unit test

#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <vector>

#include "Vbvm_record_fifo.h"
#include "lib_clocks.h"
#include "verilated.h"

namespace {

constexpr size_t WR = 0;
constexpr size_t RD = 1;
constexpr uint32_t FRAME_MARK = 0xA55A;

struct Record {
    uint32_t sequence;
    std::vector<uint32_t> words;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vbvm_record_fifo> dut{new Vbvm_record_fifo{context.get()}};
    libtb::Scheduler sched{4242};
    libtb::Tally tally;
    std::mt19937 rng{99};

    double valid_chance = 0.8;
    double ready_chance = 0.6;
    int max_length = 20;

    // writer, acting as the block
    bool in_record = false;
    bool holding = false;
    std::vector<uint32_t> current;
    size_t position = 0;
    uint32_t next_id = 1;
    uint32_t sequence = 0;
    bool core_rst_release = false;
    uint64_t first_cycle_starts = 0;
    bool forced = false;
    bool forced_short = false;
    uint64_t dropped = 0;
    std::deque<Record> completed;
    std::set<uint32_t> cut;

    // reader, acting as the USB bridge
    bool expect_frame = true;
    Record receiving;
    long last_sequence = -1;
    long freed_sequence = -1;
    long newest_sequence = -1;
    uint64_t records_read = 0;
    uint64_t gaps = 0;

    // acknowledgement: records read since the last free, and the pulses
    double free_chance = 1.0;
    double rewind_chance = 0.0;
    size_t read_index = 0;
    bool free_next = false;
    uint64_t rewinds = 0;
    uint64_t frees = 0;
    uint64_t records_read_again = 0;

    // read rate: one rewind, then the cycles to the first word and the
    // words taken back to back from it
    bool rewind_once = false;
    bool measuring = false;
    int cycles_after_rewind = 0;
    int first_word_cycle = 0;
    uint64_t streak = 0;
    bool streak_ended = false;

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }
    bool assertion_seen = false;

    // Count an RTL assertion as a failure of the running case.
    void eval() {
        dut->eval();
        if (context->gotError() && !assertion_seen) {
            assertion_seen = true;
            tally.fail("RTL assertion (published Gray pointer)", sched.now());
        }
    }
    void run(size_t k, uint64_t n) { sched.run_cycles(k, n, [this] { eval(); }); }

    void wr_sample() {
        if (!dut->wr_valid)
            return;
        // A record forced in without room may wait for records to be freed
        if (in_record && !dut->wr_ready && !dut->wr_rst && !(forced && position == 0) && !forced_short)
            tally.fail("record stalled although wr_space allowed it", sched.now());
        if (!dut->wr_ready)
            return;
        holding = false;
        if (position == 0)
            ++sequence;
        ++position;
        if (position == current.size()) {
            completed.push_back({sequence - 1, current});
            in_record = false;
        }
    }

    void wr_drive() {
        bool first = false;
        if (core_rst_release) {
            dut->wr_rst = 0;
            core_rst_release = false;
            first = true;
            ++first_cycle_starts;
        }
        if (dut->wr_rst) {
            dut->wr_valid = 0;
            return;
        }
        // Offer a record start in the first cycle after a core reset, without
        // looking at wr_space, and hold it until it is taken.
        if (!in_record && (first || chance(valid_chance * 0.3))) {
            int length = std::uniform_int_distribution<int>(1, max_length)(rng);
            forced = first;
            forced_short = first && dut->wr_space < static_cast<uint32_t>(length);
            if (!first && (dut->wr_space < static_cast<uint32_t>(length) || !dut->wr_ready)) {
                ++dropped;
            } else {
                current.clear();
                for (int i = 0; i < length; ++i)
                    current.push_back((next_id << 16) | static_cast<uint32_t>(i));
                ++next_id;
                position = 0;
                in_record = true;
                holding = true;
            }
        } else if (in_record && !holding && chance(valid_chance)) {
            holding = true;
        }
        dut->wr_valid = holding;
        if (holding) {
            dut->wr_data = current[position];
            dut->wr_sor = position == 0;
            dut->wr_eor = position + 1 == current.size();
        }
    }

    // Free every record read so far. The FIFO frees the words taken before
    // this cycle, which are exactly the records read, because a free is
    // only sent in the cycle after a record's last word.
    void apply_free() {
        for (size_t i = 0; i < read_index; ++i) {
            freed_sequence = completed.front().sequence;
            completed.pop_front();
        }
        read_index = 0;
        ++frees;
    }

    // Read again from the oldest record not freed. A word offered in the
    // cycle of the rewind is not taken.
    void apply_rewind() {
        read_index = 0;
        expect_frame = true;
        last_sequence = freed_sequence;
        ++rewinds;
    }

    void measure() {
        if (!measuring)
            return;
        ++cycles_after_rewind;
        if (dut->rd_valid && dut->rd_ready && !streak_ended) {
            if (streak == 0)
                first_word_cycle = cycles_after_rewind;
            ++streak;
        } else if (streak > 0) {
            streak_ended = true;
        }
    }

    void rd_sample() {
        if (dut->rd_free)
            apply_free();
        if (dut->rd_rewind) {
            apply_rewind();
            return;
        }
        measure();
        if (!(dut->rd_valid && dut->rd_ready))
            return;
        uint32_t data = dut->rd_data;
        if (expect_frame) {
            if (!dut->rd_sor || dut->rd_eor || (data & 0xFFFF) != FRAME_MARK) {
                tally.fail("record does not begin with a frame word", sched.now());
                return;
            }
            receiving.sequence = data >> 16;
            receiving.words.clear();
            expect_frame = false;
            return;
        }
        if (dut->rd_sor) {
            tally.fail("start of record flag inside a record", sched.now());
            return;
        }
        receiving.words.push_back(data);
        if (dut->rd_eor) {
            expect_frame = true;
            check_record();
            free_next = chance(free_chance);
        }
    }

    void check_record() {
        if (read_index >= completed.size()) {
            tally.fail("record read that was never completed", sched.now());
            return;
        }
        Record expected = completed[read_index];
        ++read_index;
        if (receiving.sequence != (expected.sequence & 0xFFFF) || receiving.words != expected.words) {
            tally.fail("record differs from the one written", sched.now());
            return;
        }
        for (long s = last_sequence + 1; s < static_cast<long>(expected.sequence); ++s) {
            if (!cut.count(static_cast<uint32_t>(s)))
                tally.fail("sequence gap without a cut record", sched.now());
            if (s > newest_sequence)
                ++gaps;
        }
        last_sequence = expected.sequence;
        if (last_sequence > newest_sequence) {
            newest_sequence = last_sequence;
            ++records_read;
        } else {
            ++records_read_again;
        }
    }

    void rd_drive() {
        dut->rd_ready = chance(ready_chance);
        dut->rd_free = free_next;
        free_next = false;
        dut->rd_rewind = chance(rewind_chance) || rewind_once;
        if (rewind_once) {
            measuring = true;
            cycles_after_rewind = 0;
        }
        rewind_once = false;
    }

    void setup() {
        auto &w = sched.add("clk_core", 20000.0, 0.03, 0.0);
        w.set = [this](bool v) { dut->wr_clk = v; };
        w.sample = [this] { wr_sample(); };
        w.drive = [this] { wr_drive(); };
        auto &r = sched.add("clk_usb", 10000.0, 0.03, 3100.0);
        r.set = [this](bool v) { dut->rd_clk = v; };
        r.sample = [this] { rd_sample(); };
        r.drive = [this] { rd_drive(); };
        dut->rd_rst = 0;
        dut->wr_rst = 0;
        eval();
        dut->rd_rst = 1;
        dut->wr_rst = 1;
        eval();
        run(RD, 4);
        dut->rd_rst = 0;
        run(WR, 4);
        core_rst_release = true;
        run(WR, 4);
    }

    // Cut the record in progress, if any, with a core reset.
    void core_reset(int cycles) {
        if (in_record && position > 0)
            cut.insert(sequence - 1);
        in_record = false;
        holding = false;
        dut->wr_rst = 1;
        eval();
        run(WR, cycles);
        core_rst_release = true;
        run(WR, 1);
    }

    // End the record in progress. A FIFO that never frees would hold the
    // writer for ever, so give up after a bound.
    void finish_record() {
        valid_chance = 0.0;
        for (int cycle = 0; in_record && cycle < 100000; ++cycle)
            run(WR, 1), valid_chance = 1.0;
        if (in_record)
            tally.fail("record in progress never ended", sched.now());
        valid_chance = 0.0;
    }

    void drain(const char *label) {
        double saved = valid_chance;
        double saved_free = free_chance;
        double saved_rewind = rewind_chance;
        free_chance = 1.0;
        rewind_chance = 0.0;
        valid_chance = 0.0;
        ready_chance = 1.0;
        finish_record();
        run(RD, 400);
        if (!completed.empty())
            tally.fail("completed records not delivered", sched.now());
        char detail[128];
        std::snprintf(detail, sizeof detail, "(%s, %llu records, %llu gaps, %llu dropped)", label,
                      static_cast<unsigned long long>(records_read),
                      static_cast<unsigned long long>(gaps), static_cast<unsigned long long>(dropped));
        tally.end(detail);
        valid_chance = saved;
        free_chance = saved_free;
        rewind_chance = saved_rewind;
        ready_chance = 0.6;
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench b;
    b.context->fatalOnError(false);
    b.setup();

    b.tally.begin("records_steady");
    b.run(WR, 20000);
    b.drain("random valid and ready");

    b.tally.begin("records_reader_slow");
    b.ready_chance = 0.1;
    b.run(WR, 20000);
    b.drain("reader takes one word in ten");

    b.tally.begin("core_reset_mid_record");
    std::uniform_int_distribution<int> gap(20, 300);
    std::uniform_int_distribution<int> length(1, 10);
    int cuts = 0;
    for (int i = 0; i < 200; ++i) {
        b.run(WR, gap(b.rng));
        if (b.in_record && b.position > 0)
            ++cuts;
        b.core_reset(length(b.rng));
    }
    b.drain("200 core resets");
    std::printf("  %llu record starts offered in the first cycle after a core reset\n",
                static_cast<unsigned long long>(b.first_cycle_starts));
    std::printf("  %d resets fell inside a record\n", cuts);

    b.tally.begin("core_reset_after_record_end");
    for (int i = 0; i < 100; ++i) {
        while (!(b.in_record && b.position + 1 == b.current.size()))
            b.run(WR, 1);
        while (b.in_record)
            b.run(WR, 1);
        b.core_reset(length(b.rng));
    }
    b.drain("reset while the published pointer steps");

    b.tally.begin("rewind_to_acknowledged");
    b.max_length = 20;
    b.free_chance = 0.3;
    b.rewind_chance = 0.01;
    for (int i = 0; i < 40; ++i) {
        b.run(WR, std::uniform_int_distribution<int>(200, 600)(b.rng));
        if (b.in_record && b.position > 0)
            ++cuts;
        b.core_reset(length(b.rng));
    }
    b.run(WR, 20000);
    std::printf("  %llu rewinds, %llu frees, %llu records read again\n",
                static_cast<unsigned long long>(b.rewinds), static_cast<unsigned long long>(b.frees),
                static_cast<unsigned long long>(b.records_read_again));
    if (b.rewinds == 0 || b.records_read_again == 0)
        b.tally.fail("no record was read again after a rewind", b.sched.now());
    b.drain("records freed at three ends in ten, rewinds and core resets");
    b.free_chance = 1.0;
    b.rewind_chance = 0.0;

    b.tally.begin("long_records_reader_fast");
    b.max_length = 60;
    b.ready_chance = 1.0;
    b.sched.set_nominal(RD, 7000.0);
    b.run(WR, 20000);
    b.drain("records up to 60 words");

    // The bridge looks for the first word in the third cycle after the
    // rewind, and streams the body at one word a cycle
    b.tally.begin("read_rate_after_rewind");
    b.ready_chance = 0.0;
    b.max_length = 20;
    b.run(WR, 2000);
    b.finish_record();
    b.run(RD, 200);
    uint64_t waiting = 0;
    for (const Record &record : b.completed)
        waiting += record.words.size() + 1;
    b.rewind_once = true;
    b.ready_chance = 1.0;
    b.run(RD, static_cast<uint64_t>(waiting) + 20);
    b.measuring = false;
    std::printf("  %llu words waiting, first word %d cycles after the rewind, %llu taken back to back\n",
                static_cast<unsigned long long>(waiting), b.first_word_cycle,
                static_cast<unsigned long long>(b.streak));
    if (waiting < 40)
        b.tally.fail("too few words waiting to measure the rate", b.sched.now());
    if (b.first_word_cycle == 0 || b.first_word_cycle > 3)
        b.tally.fail("first word later than the third cycle after the rewind", b.sched.now());
    if (b.streak != waiting)
        b.tally.fail("words not offered one a cycle", b.sched.now());
    b.drain("records read at one word a cycle");
    b.valid_chance = 0.8;

    b.dut->final();
    return b.tally.finish();
}
