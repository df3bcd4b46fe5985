// Read-back request crossing unit test

#include <cstdint>
#include <cstdio>
#include <memory>
#include <random>

#include "Vrequest_crossing_top.h"
#include "lib_clocks.h"
#include "verilated.h"

namespace {

constexpr size_t USB = 0;
constexpr size_t SDRAM = 1;
constexpr uint64_t FIELD_MASK = (uint64_t{1} << 55) - 1;

// A request reaches the destination five clk_sdram edges after the send
// (synchronizer, two delay registers, mirror compare); one more edge is
// allowed for a send that meets an edge.
constexpr uint64_t LATENCY_MIN = 5;
constexpr uint64_t LATENCY_MAX = 6;

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vrequest_crossing_top> dut{new Vrequest_crossing_top{context.get()}};
    libtb::Scheduler sched{4242};
    libtb::Tally tally;
    std::mt19937 rng{99};

    // bridge model
    double send_chance = 0.3;
    bool send_at_open = false;
    bool outstanding = false;
    bool answered = false;
    bool usb_release = false;
    bool usb_was_open = false;
    uint64_t sequence = 0;

    // request in flight, as the contract allows it to end
    bool pending = false;
    bool live = false;
    uint64_t sent_fields = 0;
    uint64_t age = 0;

    // destination state
    bool sdram_release = false;

    // case figures
    uint64_t sends = 0;
    uint64_t delivered = 0;
    uint64_t lost = 0;
    uint64_t first_cycle_sends = 0;

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

    void eval() { dut->eval(); }

    void lose_pending() {
        if (pending)
            ++lost;
        pending = false;
    }

    // Any reset asserted after a send frees the crossing from delivering it.
    // A destination reset also loses it at once.
    void assert_reset(size_t side) {
        live = false;
        if (side == USB) {
            dut->usb_rst = 1;
        } else {
            dut->sdram_rst = 1;
            lose_pending();
        }
        eval();
    }

    void usb_sample() {
        double now = sched.now();
        if (dut->usb_rst && dut->usb_open)
            tally.fail("usb_open high in reset", now);

        // a send is taken at this edge if the source is open
        if (dut->send && dut->usb_open && !dut->usb_rst) {
            ++sends;
            if (pending)
                tally.fail("send while an earlier request was still in flight", now);
            pending = true;
            live = !dut->sdram_request && !dut->sdram_rst;
            sent_fields = dut->fields;
            age = 0;
            answered = false;
        }
        if (!dut->usb_open && outstanding) {
            outstanding = false;
        }
    }

    void usb_drive() {
        if (usb_release) {
            dut->usb_rst = 0;
            usb_release = false;
        }
        dut->send = 0;
        if (dut->usb_rst) {
            outstanding = false;
            usb_was_open = false;
            return;
        }
        if (outstanding && answered)
            outstanding = false;

        // send in the first cycle that the source is open, or at random
        bool first_cycle = dut->usb_open && !usb_was_open;
        usb_was_open = dut->usb_open;
        if (outstanding || !dut->usb_open)
            return;
        if ((send_at_open && first_cycle) || chance(send_chance)) {
            ++sequence;
            std::uniform_int_distribution<uint64_t> top(0, ~uint64_t{0});
            dut->fields = ((top(rng) << 20) | (sequence & 0xFFFFF)) & FIELD_MASK;
            dut->send = 1;
            outstanding = true;
            first_cycle_sends += first_cycle;
        }
    }

    void sdram_sample() {
        double now = sched.now();
        if (dut->sdram_rst && dut->sdram_open)
            tally.fail("sdram_open high in reset", now);
        if (dut->sdram_rst && dut->valid)
            tally.fail("valid in reset", now);

        if (dut->valid) {
            if (!pending) {
                tally.fail("request taken without a send, twice, or after it was lost", now);
            } else {
                if (dut->data != sent_fields)
                    tally.fail("fields taken differ from the fields sent", now);
                if (age < LATENCY_MIN || age > LATENCY_MAX) {
                    char text[80];
                    std::snprintf(text, sizeof text, "request taken %llu clk_sdram edges after the send",
                                  static_cast<unsigned long long>(age));
                    tally.fail(text, now);
                }
                ++delivered;
            }
            pending = false;
            live = false;
            answered = true;
        }

        // the destination's own exchange, or the source's seen here
        if (dut->sdram_rst || dut->sdram_request || dut->sdram_other_in_reset)
            lose_pending();

        if (live && age > LATENCY_MAX) {
            tally.fail("request not taken although no reset followed the send", now);
            live = false;
        }
    }

    void sdram_drive() {
        if (sdram_release) {
            dut->sdram_rst = 0;
            sdram_release = false;
        }
        ++age;
    }

    void setup(double usb_ps, double sdram_ps) {
        auto &u = sched.add("usb_clk", usb_ps, 0.05, 0.0);
        u.set = [this](bool v) { dut->usb_clk = v; };
        u.sample = [this] { usb_sample(); };
        u.drive = [this] { usb_drive(); };
        auto &s = sched.add("sdram_clk", sdram_ps, 0.05, sdram_ps * 0.41);
        s.set = [this](bool v) { dut->sdram_clk = v; };
        s.sample = [this] { sdram_sample(); };
        s.drive = [this] { sdram_drive(); };
        // give the resets an edge, as Verilator resets flops on the edge only
        dut->usb_rst = 0;
        dut->sdram_rst = 0;
        dut->send = 0;
        eval();
        dut->usb_rst = 1;
        dut->sdram_rst = 1;
        eval();
        run(USB, 8);
        run(SDRAM, 8);
        usb_release = true;
        sdram_release = true;
        run(USB, 2);
    }

    void run(size_t k, uint64_t n) { sched.run_cycles(k, n, [this] { eval(); }); }

    // Wait until both sides have ended their exchanges, as the FIFO needs
    // before a side is reset again.
    void settle() {
        for (int i = 0; i < 400 && !(dut->usb_open && dut->sdram_open); ++i)
            run(USB, 1);
        if (!(dut->usb_open && dut->sdram_open))
            tally.fail("reset exchange did not end", sched.now());
    }

    // Reset one side some half-cycles after a send and release it on its
    // own edge.
    void reset_after_send(size_t side, int half_cycles, int cycles) {
        settle();
        for (int i = 0; i < 200 && !dut->send; ++i)
            run(USB, 1);
        for (int i = 0; i < half_cycles; ++i)
            sched.step([this] { eval(); });
        assert_reset(side);
        run(side, cycles);
        (side == USB ? usb_release : sdram_release) = true;
        run(side, 1);
    }

    // Reset both sides in either order with any overlap.
    void reset_both(bool usb_first, int gap_steps, int cycles) {
        settle();
        for (int i = 0; i < 200 && !dut->send; ++i)
            run(USB, 1);
        size_t first = usb_first ? USB : SDRAM;
        size_t second = usb_first ? SDRAM : USB;
        assert_reset(first);
        for (int i = 0; i < gap_steps; ++i)
            sched.step([this] { eval(); });
        assert_reset(second);
        run(first, cycles);
        (first == USB ? usb_release : sdram_release) = true;
        run(second, cycles);
        (second == USB ? usb_release : sdram_release) = true;
        run(USB, 2);
    }

    void begin(const char *name) {
        tally.begin(name);
        sends = delivered = lost = first_cycle_sends = 0;
    }

    // Let the last request arrive and print the case figures.
    void end(bool expect_lost) {
        run(SDRAM, 20);
        settle();
        send_chance = 0.0;
        send_at_open = false;
        run(SDRAM, 20);
        if (pending)
            tally.fail("request still in flight at the end of the case", sched.now());
        if (delivered == 0)
            tally.fail("no request delivered", sched.now());
        if (expect_lost && lost == 0)
            tally.fail("no request was lost to a reset", sched.now());
        char detail[128];
        std::snprintf(detail, sizeof detail, "(%llu sent, %llu delivered, %llu lost, %llu in the first open cycle)",
                      static_cast<unsigned long long>(sends), static_cast<unsigned long long>(delivered),
                      static_cast<unsigned long long>(lost), static_cast<unsigned long long>(first_cycle_sends));
        tally.end(detail);
        send_chance = 0.3;
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Bench b;
    b.setup(10000.0, 7500.0);

    b.begin("steady_requests");
    b.run(USB, 20000);
    b.end(false);

    b.begin("back_to_back_requests");
    b.send_chance = 1.0;
    b.run(USB, 20000);
    b.end(false);

    std::uniform_int_distribution<int> length(1, 12);

    b.begin("link_reset_each_phase");
    b.send_chance = 1.0;
    for (int i = 0; i < 480; ++i) {
        b.send_at_open = true;
        b.reset_after_send(USB, i % 24, length(b.rng));
    }
    b.end(true);

    b.begin("sdram_reset_each_phase");
    b.send_chance = 1.0;
    for (int i = 0; i < 480; ++i) {
        b.send_at_open = true;
        b.reset_after_send(SDRAM, i % 24, length(b.rng));
    }
    b.end(true);

    b.begin("both_resets_any_order");
    b.send_chance = 1.0;
    for (int i = 0; i < 480; ++i) {
        b.send_at_open = true;
        b.reset_both(i % 2 == 0, (i / 2) % 12, length(b.rng) + 2);
    }
    b.end(true);

    // Reset one side with no request in flight; nothing may arrive after it
    for (size_t side : {SDRAM, USB}) {
        b.begin(side == SDRAM ? "sdram_reset_while_idle" : "link_reset_while_idle");
        for (int i = 0; i < 60; ++i) {
            b.send_chance = 0.3;
            b.run(USB, 40);
            b.send_chance = 0.0;
            b.run(USB, 20);
            b.settle();
            b.assert_reset(side);
            b.run(side, length(b.rng));
            (side == USB ? b.usb_release : b.sdram_release) = true;
            b.run(USB, 80);
        }
        b.end(false);
    }

    b.dut->final();
    return b.tally.finish();
}
