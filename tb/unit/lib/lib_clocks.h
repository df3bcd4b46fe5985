// Drifting clock scheduler for library unit tests

#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <random>
#include <vector>

namespace libtb {

struct Clock {
    const char *name;
    double nominal_ps;
    double period_ps;
    double drift;                 // largest relative deviation from nominal
    double next_ps = 0.0;
    bool level = false;
    uint64_t rises = 0;
    std::function<void(bool)> set;          // drive the clock pin
    std::function<void()> sample;           // BFMs read DUT outputs
    std::function<void()> drive;            // BFMs write DUT inputs
};

class Scheduler {
public:
    explicit Scheduler(uint32_t seed) : rng_(seed) {}

    Clock &add(const char *name, double period_ps, double drift, double phase_ps) {
        Clock c;
        c.name = name;
        c.nominal_ps = period_ps;
        c.period_ps = period_ps;
        c.drift = drift;
        c.next_ps = phase_ps;
        clocks_.push_back(c);
        return clocks_.back();
    }

    Clock &clock(size_t i) { return clocks_[i]; }
    double now() const { return now_ps_; }

    void set_nominal(size_t i, double period_ps) {
        clocks_[i].nominal_ps = period_ps;
        clocks_[i].period_ps = period_ps;
    }

    // Run the next edge of whichever clock comes first.
    void step(const std::function<void()> &eval) {
        size_t k = 0;
        for (size_t i = 1; i < clocks_.size(); ++i)
            if (clocks_[i].next_ps < clocks_[k].next_ps)
                k = i;
        Clock &c = clocks_[k];
        now_ps_ = c.next_ps;
        if (!c.level) {
            if (c.sample)
                c.sample();
            c.level = true;
            c.set(true);
            eval();
            ++c.rises;
            if (c.drive)
                c.drive();
            eval();
            // random walk of the period within the drift bound
            std::uniform_real_distribution<double> walk(-0.002, 0.002);
            double p = c.period_ps * (1.0 + walk(rng_));
            double lo = c.nominal_ps * (1.0 - c.drift);
            double hi = c.nominal_ps * (1.0 + c.drift);
            c.period_ps = p < lo ? lo : (p > hi ? hi : p);
        } else {
            c.level = false;
            c.set(false);
            eval();
        }
        c.next_ps += c.period_ps / 2.0;
    }

    // Run until clock i has risen n more times.
    void run_cycles(size_t i, uint64_t n, const std::function<void()> &eval) {
        uint64_t target = clocks_[i].rises + n;
        while (clocks_[i].rises < target)
            step(eval);
    }

private:
    std::mt19937 rng_;
    std::vector<Clock> clocks_;
    double now_ps_ = 0.0;
};

// Count checks per case and print the summary line.
class Tally {
public:
    void begin(const char *name) {
        settle_outside();
        name_ = name;
        errors_ = 0;
        std::printf("case %s ...\n", name);
        std::fflush(stdout);
    }
    void fail(const char *what, double t_ps) {
        if (errors_ < 8)
            std::printf("  FAIL %s at %.0f ps: %s\n", name_, t_ps, what);
        ++errors_;
    }
    void end(const char *detail = "") {
        if (errors_ == 0) {
            ++passed_;
            std::printf("  pass %s %s\n", name_, detail);
        } else {
            ++failed_;
            std::printf("  FAIL %s (%d errors) %s\n", name_, errors_, detail);
        }
        errors_ = 0;
        name_ = "";
        std::fflush(stdout);
    }
    int finish() {
        settle_outside();
        std::printf("%d passed, %d failed\n", passed_, failed_);
        return failed_ ? 1 : 0;
    }

private:
    // count checks that failed outside a case, during setup for example
    void settle_outside() {
        if (errors_ == 0)
            return;
        ++failed_;
        std::printf("  FAIL outside a case (%d errors)\n", errors_);
        errors_ = 0;
    }

    const char *name_ = "";
    int errors_ = 0;
    int passed_ = 0;
    int failed_ = 0;
};

}  // namespace libtb
