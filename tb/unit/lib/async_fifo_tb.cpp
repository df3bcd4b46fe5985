// Asynchronous FIFO unit test

#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "Vbvm_async_fifo.h"
#include "lib_clocks.h"
#include "verilated.h"

namespace {

constexpr size_t WR = 0;
constexpr size_t RD = 1;

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vbvm_async_fifo> dut{new Vbvm_async_fifo{context.get()}};
    libtb::Scheduler sched{12345};
    libtb::Tally tally;
    std::mt19937 rng{777};

    // traffic settings
    double write_chance = 0.7;
    double read_chance = 0.7;

    // writer state
    bool holding = false;
    uint32_t next_seq = 1;
    bool wr_release = false;
    bool wr_first = false;
    uint64_t wr_rd_rst_cycles = 0;

    // reader state
    bool rd_release = false;
    bool rd_first = false;
    uint64_t rd_wr_rst_cycles = 0;

    // scoreboard
    std::vector<uint32_t> accepted;
    std::map<uint32_t, size_t> accepted_index;
    std::vector<double> accepted_time;
    std::vector<double> reset_events;
    long last_index = -1;
    uint64_t delivered = 0;

    double wr_period_max() { return sched.clock(WR).nominal_ps * 1.05; }
    double rd_period_max() { return sched.clock(RD).nominal_ps * 1.05; }

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

    void eval() { dut->eval(); }

    void on_accept(uint32_t value) {
        accepted_index[value] = accepted.size();
        accepted.push_back(value);
        accepted_time.push_back(sched.now());
    }

    // The write side takes words until the other side's reset has crossed
    // its synchronizers, and the reset discards them.
    bool lost_in_reset(size_t first_lost, double now) {
        double lost_time = accepted_time[first_lost];
        for (double t : reset_events)
            if (lost_time <= t + 4 * wr_period_max() && t <= now)
                return true;
        return false;
    }

    void on_deliver(uint32_t value) {
        double now = sched.now();
        auto it = accepted_index.find(value);
        if (it == accepted_index.end()) {
            tally.fail("word that was never written", now);
            return;
        }
        long index = static_cast<long>(it->second);
        if (index <= last_index) {
            tally.fail("word out of order or repeated", now);
            return;
        }
        // a gap needs a reset after the first lost word was written
        if (index != last_index + 1 && !lost_in_reset(static_cast<size_t>(last_index + 1), now))
            tally.fail("words lost without a reset", now);
        // a word written before a reset must not come out once the reader has cleared
        for (double t : reset_events)
            if (accepted_time[index] < t && t < now - 4 * rd_period_max())
                tally.fail("stale word read after a reset", now);
        last_index = index;
        ++delivered;
    }

    void wr_sample() {
        if (dut->wr_rst && dut->wr_ready)
            tally.fail("wr_ready high in write reset", sched.now());
        if (wr_rd_rst_cycles > 4 && dut->wr_ready)
            tally.fail("wr_ready high while the read side is in reset", sched.now());
        if (wr_first && dut->wr_ready)
            tally.fail("write accepted in the first cycle after reset", sched.now());
        if (dut->wr_ready && !dut->wr_open)
            tally.fail("wr_ready high while wr_open is low", sched.now());
        if (dut->wr_rst && dut->wr_open)
            tally.fail("wr_open high in write reset", sched.now());
        if (wr_rd_rst_cycles > 4 && dut->wr_open)
            tally.fail("wr_open high while the read side is in reset", sched.now());
        if (wr_first && dut->wr_open)
            tally.fail("wr_open high in the first cycle after reset", sched.now());
        wr_first = false;
        if (dut->wr_valid && dut->wr_ready) {
            on_accept(dut->wr_data);
            holding = false;
        }
        wr_rd_rst_cycles = dut->rd_rst ? wr_rd_rst_cycles + 1 : 0;
    }

    void wr_drive() {
        if (wr_release) {
            dut->wr_rst = 0;
            wr_release = false;
            wr_first = true;
            holding = true;
            dut->wr_data = next_seq++;
        } else if (dut->wr_rst) {
            holding = false;
        } else if (!holding && chance(write_chance)) {
            holding = true;
            dut->wr_data = next_seq++;
        }
        dut->wr_valid = holding;
    }

    void rd_sample() {
        if (dut->rd_rst && dut->rd_valid)
            tally.fail("rd_valid high in read reset", sched.now());
        if (rd_wr_rst_cycles > 4 && dut->rd_valid)
            tally.fail("rd_valid high while the write side is in reset", sched.now());
        if (rd_first && dut->rd_valid)
            tally.fail("read offered in the first cycle after reset", sched.now());
        if (dut->rd_valid && !dut->rd_open)
            tally.fail("rd_valid high while rd_open is low", sched.now());
        if (dut->rd_rst && dut->rd_open)
            tally.fail("rd_open high in read reset", sched.now());
        if (rd_wr_rst_cycles > 4 && dut->rd_open)
            tally.fail("rd_open high while the write side is in reset", sched.now());
        if (rd_first && dut->rd_open)
            tally.fail("rd_open high in the first cycle after reset", sched.now());
        rd_first = false;
        if (dut->rd_valid && dut->rd_ready)
            on_deliver(dut->rd_data);
        rd_wr_rst_cycles = dut->wr_rst ? rd_wr_rst_cycles + 1 : 0;
    }

    void rd_drive() {
        if (rd_release) {
            dut->rd_rst = 0;
            rd_release = false;
            rd_first = true;
            dut->rd_ready = 1;
            return;
        }
        dut->rd_ready = chance(read_chance);
    }

    void setup(double wr_ps, double rd_ps) {
        auto &w = sched.add("wr_clk", wr_ps, 0.05, 0.0);
        w.set = [this](bool v) { dut->wr_clk = v; };
        w.sample = [this] { wr_sample(); };
        w.drive = [this] { wr_drive(); };
        auto &r = sched.add("rd_clk", rd_ps, 0.05, rd_ps * 0.37);
        r.set = [this](bool v) { dut->rd_clk = v; };
        r.sample = [this] { rd_sample(); };
        r.drive = [this] { rd_drive(); };
        // give the resets an edge, as Verilator resets flops on the edge only
        dut->wr_rst = 0;
        dut->rd_rst = 0;
        eval();
        dut->wr_rst = 1;
        dut->rd_rst = 1;
        dut->wr_flush_req = 0;
        dut->rd_flush_req = 0;
        dut->wr_valid = 0;
        dut->rd_ready = 0;
        eval();
        run(WR, 5);
        reset_events.push_back(sched.now());
        wr_release = true;
        rd_release = true;
        run(WR, 5);
        run(RD, 5);
    }

    void run(size_t k, uint64_t n) { sched.run_cycles(k, n, [this] { eval(); }); }

    // Assert one side's reset between edges and release it on its own edge.
    void reset_side(size_t side, int cycles, bool warn) {
        auto &other_flush = side == WR ? dut->rd_flush_req : dut->wr_flush_req;
        size_t other = side == WR ? RD : WR;
        if (warn) {
            other_flush = 1;
            run(other, 4);
        }
        std::uniform_int_distribution<int> steps(0, 3);
        for (int i = steps(rng); i > 0; --i)
            sched.step([this] { eval(); });
        reset_events.push_back(sched.now());
        if (side == WR)
            dut->wr_rst = 1;
        else
            dut->rd_rst = 1;
        eval();
        run(side, cycles);
        if (side == WR)
            wr_release = true;
        else
            rd_release = true;
        run(side, 1);
        if (warn) {
            run(other, 6);
            other_flush = 0;
        }
    }

    void reset_both(int cycles) {
        reset_events.push_back(sched.now());
        dut->wr_rst = 1;
        eval();
        sched.step([this] { eval(); });
        dut->rd_rst = 1;
        eval();
        run(WR, cycles);
        wr_release = true;
        run(RD, cycles / 2 + 1);
        rd_release = true;
        run(WR, 2);
        run(RD, 2);
    }

    // Stop writing, let the reader drain and compare the tail.
    void drain(const char *label) {
        double saved_write = write_chance;
        double saved_read = read_chance;
        write_chance = 0.0;
        read_chance = 1.0;
        run(WR, 40);
        run(RD, 80);
        if (holding)
            run(WR, 40), run(RD, 80);
        if (!accepted.empty() && last_index != static_cast<long>(accepted.size()) - 1 &&
            !lost_in_reset(static_cast<size_t>(last_index + 1), sched.now()))
            tally.fail("written words not delivered after drain", sched.now());
        if (!dut->wr_open || !dut->rd_open)
            tally.fail("a side is not open after the drain", sched.now());
        char detail[96];
        std::snprintf(detail, sizeof detail, "(%s, %llu words delivered)", label,
                      static_cast<unsigned long long>(delivered));
        tally.end(detail);
        write_chance = saved_write;
        read_chance = saved_read;
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench b;
    b.setup(6734.0, 10000.0);

    b.tally.begin("steady_write_faster");
    b.run(WR, 20000);
    b.drain("write clock 148 MHz, read 100 MHz");

    b.tally.begin("steady_read_faster");
    b.sched.set_nominal(WR, 20000.0);
    b.sched.set_nominal(RD, 7500.0);
    b.run(WR, 8000);
    b.drain("write clock 50 MHz, read 133 MHz");

    b.tally.begin("bursty_full_and_empty");
    b.sched.set_nominal(WR, 7500.0);
    b.sched.set_nominal(RD, 8100.0);
    for (int i = 0; i < 40; ++i) {
        b.write_chance = 1.0;
        b.read_chance = 0.05;
        b.run(WR, 100);
        b.write_chance = 0.05;
        b.read_chance = 1.0;
        b.run(WR, 100);
    }
    b.write_chance = 0.7;
    b.read_chance = 0.7;
    b.drain("alternating full and empty");

    std::uniform_int_distribution<int> gap(50, 400);
    std::uniform_int_distribution<int> length(1, 12);

    b.tally.begin("write_reset_mid_traffic");
    for (int i = 0; i < 60; ++i) {
        b.run(WR, gap(b.rng));
        b.reset_side(WR, length(b.rng), false);
    }
    b.drain("60 write-side resets");

    b.tally.begin("read_reset_mid_traffic");
    for (int i = 0; i < 60; ++i) {
        b.run(RD, gap(b.rng));
        b.reset_side(RD, length(b.rng), false);
    }
    b.drain("60 read-side resets");

    b.tally.begin("write_reset_with_warning");
    for (int i = 0; i < 40; ++i) {
        b.run(WR, gap(b.rng));
        b.reset_side(WR, length(b.rng), true);
    }
    b.drain("40 warned write-side resets");

    b.tally.begin("read_reset_with_warning");
    for (int i = 0; i < 40; ++i) {
        b.run(RD, gap(b.rng));
        b.reset_side(RD, length(b.rng), true);
    }
    b.drain("40 warned read-side resets");

    b.tally.begin("both_sides_reset");
    for (int i = 0; i < 30; ++i) {
        b.run(WR, gap(b.rng));
        b.reset_both(length(b.rng) + 2);
    }
    b.drain("30 overlapping resets");

    b.tally.begin("slow_write_clock_resets");
    b.sched.set_nominal(WR, 20000.0);
    b.sched.set_nominal(RD, 6734.0);
    for (int i = 0; i < 30; ++i) {
        b.run(WR, gap(b.rng) / 4);
        b.reset_side(i % 2 ? WR : RD, length(b.rng), i % 3 == 0);
    }
    b.drain("write 50 MHz, read 148 MHz, both sides");

    b.dut->final();
    return b.tally.finish();
}
