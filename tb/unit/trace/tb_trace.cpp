// Trace buffer unit testbench

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vbvm_trace.h"
#include "verilated.h"

namespace {

constexpr unsigned kDepth = 2048;

constexpr uint8_t kControl = 0x00;
constexpr uint8_t kStatus = 0x04;
constexpr uint8_t kPretrigger = 0x08;
constexpr uint8_t kReadPointer = 0x0C;
constexpr uint8_t kMatchLow = 0x10;
constexpr uint8_t kMatchHigh = 0x14;
constexpr uint8_t kMaskLow = 0x18;
constexpr uint8_t kMaskHigh = 0x1C;
constexpr uint8_t kData = 0x20;

constexpr uint32_t kArm = 1u << 0;
constexpr uint32_t kTrigger = 1u << 1;
constexpr uint32_t kEdge = 1u << 2;

struct Sample {
    uint64_t probe;
    uint8_t extra;  // {dbg_mark, dbg_phase}
};

struct ApbResult {
    uint32_t data;
    bool error;
    uint64_t access_edge;
};

struct Status {
    bool armed, triggered, done, software;
    unsigned trigger_index;
};

Status decode_status(uint32_t value) {
    return Status{(value & 1) != 0, (value & 2) != 0, (value & 4) != 0, (value & 8) != 0, value >> 16 & 0x7FF};
}

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// What one capture should hold, from the arming write on
struct Capture {
    uint64_t arm_edge = 0;
    unsigned pretrigger = 0;
    bool edge_mode = false;
    uint64_t value = 0;
    uint64_t mask = 0;
    std::optional<uint64_t> trigger_edge;
};

struct Expected {
    bool found = false;
    uint64_t trigger = 0;
    unsigned pre = 0;
    bool software = false;
};

class Bench {
  public:
    Bench() : top_(std::make_unique<Vbvm_trace>(&context_)) {
        top_->clk_core = 0;
        top_->rst_core_board = 1;
        idle_bus();
        drive_sample();
        top_->eval();
        for (int i = 0; i < 4; ++i) cycle();
        top_->rst_core_board = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    uint64_t edge() const { return edge_; }

    // One clock: outputs are sampled as they are before the rising edge
    void cycle() {
        prdata_ = top_->prdata;
        pslverr_ = top_->pslverr;
        pready_ = top_->pready;
        top_->clk_core = 1;
        top_->eval();
        ++edge_;
        drive_sample();
        top_->eval();
        top_->clk_core = 0;
        top_->eval();
    }

    void run(unsigned cycles) {
        for (unsigned i = 0; i < cycles; ++i) cycle();
    }

    void set_reset(bool value) {
        top_->rst_core_board = value;
        top_->eval();
    }

    // Samples are numbered by the rising edge that ends the cycle they are present in
    const Sample& sample(uint64_t n) const { return history_.at(n); }

    // Match condition that the generator keeps or avoids
    void set_pattern(uint64_t value, uint64_t mask) {
        value_ = value;
        mask_ = mask;
    }

    void force_match(uint64_t first, uint64_t count) {
        if (first <= edge_ + 1) fail("forced match at sample " + std::to_string(first) + " is already driven");
        for (uint64_t n = first; n < first + count; ++n) forced_.insert(n);
    }

    ApbResult access(bool write, uint8_t address, uint32_t data = 0) {
        top_->psel = 1;
        top_->penable = 0;
        top_->pwrite = write;
        top_->paddr = address;
        top_->pwdata = data;
        top_->eval();
        cycle();
        top_->penable = 1;
        top_->eval();
        cycle();
        if (!pready_) fail("PREADY low in an access cycle");
        ApbResult result{prdata_, pslverr_ != 0, edge_};
        idle_bus();
        return result;
    }

    uint32_t read(uint8_t address) {
        ApbResult result = access(false, address);
        if (result.error) fail("read of 0x" + hex(address) + " refused");
        return result.data;
    }

    uint64_t write(uint8_t address, uint32_t data) {
        ApbResult result = access(true, address, data);
        if (result.error) fail("write of 0x" + hex(address) + " refused");
        return result.access_edge;
    }

    void refused(bool write, uint8_t address, const std::string& what) {
        ApbResult result = access(write, address, 0xA5A5A5A5);
        if (!result.error) fail(what + " was not refused");
        if (!write && result.data != 0) fail(what + " returned data with PSLVERR");
    }

    Status status() { return decode_status(read(kStatus)); }

    void expect(bool condition, const std::string& what) {
        if (!condition) fail(what);
    }

    void fail(const std::string& what) {
        if (failures_ < 20) std::printf("    FAIL at edge %llu: %s\n", static_cast<unsigned long long>(edge_), what.c_str());
        ++failures_;
    }

    unsigned failures() const { return failures_; }

    static std::string hex(uint64_t value) {
        char text[24];
        std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
        return text;
    }

  private:
    void idle_bus() {
        top_->psel = 0;
        top_->penable = 0;
        top_->pwrite = 0;
        top_->paddr = 0;
        top_->pwdata = 0;
    }

    // Drive the sample that the next rising edge takes
    void drive_sample() {
        uint64_t n = edge_ + 1;
        if (history_.size() <= n) history_.resize(n + 1);
        uint64_t probe = mix(n * 7 + 1);
        if (forced_.count(n)) {
            probe = (probe & ~mask_) | (value_ & mask_);
        } else if (mask_ != 0 && ((probe ^ value_) & mask_) == 0) {
            probe ^= mask_ & (~mask_ + 1);
        }
        Sample s{probe, static_cast<uint8_t>(mix(n * 7 + 3))};
        history_[n] = s;
        top_->dbg_probe = s.probe;
        top_->dbg_phase = s.extra & 0x1F;
        top_->dbg_mark = s.extra >> 5;
    }

    VerilatedContext context_;
    std::unique_ptr<Vbvm_trace> top_;
    uint64_t edge_ = 0;
    std::vector<Sample> history_;
    std::set<uint64_t> forced_;
    uint64_t value_ = 0;
    uint64_t mask_ = 0;
    uint32_t prdata_ = 0;
    bool pslverr_ = false;
    bool pready_ = false;
    unsigned failures_ = 0;
};

// Reference model of the capture
class Reference {
  public:
    explicit Reference(const Bench& bench) : bench_(bench) {}

    bool matches(const Capture& capture, uint64_t n) const {
        return ((bench_.sample(n).probe ^ capture.value) & capture.mask) == 0;
    }

    // The first sample kept is the one present in the setup cycle of the arming write
    Expected expected(const Capture& capture, uint64_t last_edge) const {
        Expected result;
        uint64_t first = capture.arm_edge - 1;
        for (uint64_t n = first; n + 2 <= last_edge; ++n) {
            bool hit = matches(capture, n);
            if (capture.edge_mode) hit = hit && !matches(capture, n - 1);
            bool software = capture.trigger_edge && n == *capture.trigger_edge - 1;
            if (hit || software) {
                result.found = true;
                result.trigger = n;
                result.software = software;
                uint64_t before = n - first;
                result.pre = before < capture.pretrigger ? static_cast<unsigned>(before) : capture.pretrigger;
                return result;
            }
        }
        return result;
    }

  private:
    const Bench& bench_;
};

// Test bodies
unsigned cases_passed = 0;
unsigned cases_failed = 0;

void run_case(const std::string& name, const std::function<void(Bench&)>& body) {
    std::printf("case %s\n", name.c_str());
    std::fflush(stdout);
    Bench bench;
    body(bench);
    if (bench.failures() == 0) {
        ++cases_passed;
    } else {
        std::printf("    %u checks failed in %s\n", bench.failures(), name.c_str());
        ++cases_failed;
    }
}

void configure(Bench& bench, Capture& capture, unsigned pretrigger, bool edge_mode, uint64_t value, uint64_t mask) {
    capture.pretrigger = pretrigger;
    capture.edge_mode = edge_mode;
    capture.value = value;
    capture.mask = mask;
    bench.set_pattern(value, mask);
    bench.write(kMatchLow, static_cast<uint32_t>(value));
    bench.write(kMatchHigh, static_cast<uint32_t>(value >> 32));
    bench.write(kMaskLow, static_cast<uint32_t>(mask));
    bench.write(kMaskHigh, static_cast<uint32_t>(mask >> 32));
    bench.write(kPretrigger, pretrigger);
}

void arm(Bench& bench, Capture& capture, bool with_trigger = false) {
    uint32_t control = kArm | (capture.edge_mode ? kEdge : 0) | (with_trigger ? kTrigger : 0);
    capture.arm_edge = bench.write(kControl, control);
    capture.trigger_edge.reset();
    if (with_trigger) capture.trigger_edge = capture.arm_edge;
}

// Poll STATUS until done, checking the flags and the refused data port on the way
bool wait_done(Bench& bench, unsigned limit = 20000) {
    bool data_checked = false;
    uint64_t end = bench.edge() + limit;
    while (bench.edge() < end) {
        Status s = bench.status();
        if (s.done) {
            bench.expect(!s.armed, "armed and done together");
            bench.expect(s.triggered, "done without triggered");
            return true;
        }
        bench.expect(s.armed, "capture not armed before done");
        if (!s.triggered) bench.expect(s.trigger_index == 0, "trigger index before the trigger");
        if (!data_checked) {
            uint32_t pointer = bench.read(kReadPointer);
            bench.refused(false, kData, "data read while capturing");
            bench.expect(bench.read(kReadPointer) == pointer, "refused data read moved the read pointer");
            data_checked = true;
        }
        bench.run(37);
    }
    bench.fail("capture not done within " + std::to_string(limit) + " cycles");
    return false;
}

// Read the whole capture through the data port and compare it with the model
void check_capture(Bench& bench, const Capture& capture, std::mt19937& random) {
    if (!wait_done(bench)) return;
    Reference reference(bench);
    Expected expected = reference.expected(capture, bench.edge());
    if (!expected.found) {
        bench.fail("model found no trigger");
        return;
    }

    Status s = bench.status();
    bench.expect(s.trigger_index == expected.pre,
                 "trigger index " + std::to_string(s.trigger_index) + ", expected " + std::to_string(expected.pre));
    bench.expect(s.software == expected.software, "software trigger flag");

    bench.write(kReadPointer, 0);
    uint64_t oldest = expected.trigger - expected.pre;
    unsigned mismatches = 0;
    for (unsigned index = 0; index < kDepth; ++index) {
        uint32_t words[3];
        for (auto& word : words) {
            word = bench.read(kData);
            // Leave an idle cycle now and then, otherwise reads run back to back
            if (random() % 4 == 0) bench.run(1);
        }
        const Sample& want = bench.sample(oldest + index);
        uint64_t probe = static_cast<uint64_t>(words[1]) << 32 | words[0];
        if (probe != want.probe || words[2] != want.extra) {
            if (mismatches < 3)
                bench.fail("sample " + std::to_string(index) + " reads 0x" + Bench::hex(words[2]) + "_" +
                           Bench::hex(probe) + ", expected 0x" + Bench::hex(want.extra) + "_" +
                           Bench::hex(want.probe));
            ++mismatches;
        }
    }
    bench.expect(mismatches == 0, std::to_string(mismatches) + " samples differ from the model");
    bench.expect(bench.read(kReadPointer) == 0, "read pointer did not wrap to 0 after 2048 samples");
    std::printf("    trigger at sample %llu after the arming write, index %u, %s\n",
                static_cast<unsigned long long>(expected.trigger - (capture.arm_edge - 1)), expected.pre,
                expected.software ? "software" : "match");
}

// Capture with a match that the generator forces at one offset after arming
void level_case(Bench& bench, unsigned pretrigger, uint64_t offset, uint64_t mask, std::mt19937& random) {
    Capture capture;
    uint64_t value = (static_cast<uint64_t>(random()) << 32 | random());
    configure(bench, capture, pretrigger, false, value, mask);
    bench.run(3);
    arm(bench, capture);
    bench.force_match(capture.arm_edge - 1 + offset, 1);
    check_capture(bench, capture, random);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::mt19937 random(2027);
    const uint64_t kField = 0x0000FFFF00000000ull;

    run_case("registers after reset", [](Bench& bench) {
        bench.expect(bench.read(kControl) == 0, "CONTROL after reset");
        bench.expect(bench.read(kStatus) == 0, "STATUS after reset");
        bench.expect(bench.read(kPretrigger) == 0, "PRETRIGGER after reset");
        bench.expect(bench.read(kReadPointer) == 0, "READ_POINTER after reset");
        for (uint8_t address : {kMatchLow, kMatchHigh, kMaskLow, kMaskHigh})
            bench.expect(bench.read(address) == 0, "match register 0x" + Bench::hex(address) + " after reset");
        bench.refused(false, kData, "data read before any capture");
        bench.refused(true, kStatus, "STATUS write");
        bench.refused(true, kData, "data port write");
        for (uint8_t address : {0x24, 0x28, 0x40, 0x80, 0xFC}) {
            bench.refused(false, address, "read of unmapped 0x" + Bench::hex(address));
            bench.refused(true, address, "write of unmapped 0x" + Bench::hex(address));
        }
    });

    run_case("register read back", [&random](Bench& bench) {
        for (int round = 0; round < 8; ++round) {
            uint32_t values[6];
            for (auto& value : values) value = random();
            bench.write(kControl, (values[0] & ~(kArm | kTrigger)));
            bench.write(kPretrigger, values[1]);
            bench.write(kMatchLow, values[2]);
            bench.write(kMatchHigh, values[3]);
            bench.write(kMaskLow, values[4]);
            bench.write(kMaskHigh, values[5]);
            bench.write(kReadPointer, values[0]);
            bench.expect(bench.read(kControl) == (values[0] & kEdge), "CONTROL read back");
            bench.expect(bench.read(kPretrigger) == (values[1] & 0x7FF), "PRETRIGGER read back");
            bench.expect(bench.read(kMatchLow) == values[2], "MATCH_LOW read back");
            bench.expect(bench.read(kMatchHigh) == values[3], "MATCH_HIGH read back");
            bench.expect(bench.read(kMaskLow) == values[4], "MASK_LOW read back");
            bench.expect(bench.read(kMaskHigh) == values[5], "MASK_HIGH read back");
            bench.expect(bench.read(kReadPointer) == (values[0] & 0x7FF), "READ_POINTER read back");
            bench.expect(bench.read(kStatus) == 0, "STATUS changed by register writes");
        }
    });

    run_case("level trigger, pre-trigger 0", [&](Bench& bench) { level_case(bench, 0, 3000, kField, random); });
    run_case("level trigger, pre-trigger 1", [&](Bench& bench) { level_case(bench, 1, 2500, kField, random); });
    run_case("level trigger, pre-trigger 2047", [&](Bench& bench) { level_case(bench, 2047, 4100, kField, random); });
    run_case("level trigger, pre-trigger 1000, sparse mask", [&](Bench& bench) {
        level_case(bench, 1000, 2222, 0x8000200010040001ull, random);
    });
    run_case("level trigger, full mask", [&](Bench& bench) { level_case(bench, 513, 2600, ~0ull, random); });
    run_case("trigger before the pre-trigger count fills", [&](Bench& bench) {
        level_case(bench, 1500, 300, kField, random);
    });
    run_case("trigger on the fourth sample, pre-trigger 2047", [&](Bench& bench) {
        level_case(bench, 2047, 3, kField, random);
    });

    run_case("mask 0 triggers on the first sample", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 100, false, 0x1234, 0);
        arm(bench, capture);
        check_capture(bench, capture, random);
    });

    run_case("edge trigger skips a match held across the arming write", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 700, true, 0x00005A5A00000000ull, kField);
        bench.force_match(bench.edge() + 2, 1500);
        bench.run(20);
        arm(bench, capture);
        bench.force_match(capture.arm_edge - 1 + 3000, 40);
        check_capture(bench, capture, random);
        Expected expected = Reference(bench).expected(capture, bench.edge());
        bench.expect(expected.trigger == capture.arm_edge - 1 + 3000, "edge case did not test the held match");
    });

    run_case("edge trigger on a single matching sample", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 1024, true, 0x0000C3C300000000ull, kField);
        arm(bench, capture);
        bench.force_match(capture.arm_edge - 1 + 1800, 1);
        check_capture(bench, capture, random);
    });

    run_case("edge trigger on the first sample after a non-matching one", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 50, true, 0x0000777700000000ull, kField);
        bench.run(2);
        arm(bench, capture);
        bench.force_match(capture.arm_edge + 2, 10);
        check_capture(bench, capture, random);
        Expected expected = Reference(bench).expected(capture, bench.edge());
        bench.expect(expected.trigger == capture.arm_edge + 2, "edge trigger not on the first matching sample");
    });

    run_case("software trigger", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 500, false, 0x0000EEEE00000000ull, kField);
        arm(bench, capture);
        bench.run(1200);
        Status s = bench.status();
        bench.expect(s.armed && !s.triggered && !s.done, "waiting state before the software trigger");
        capture.trigger_edge = bench.write(kControl, kTrigger);
        check_capture(bench, capture, random);

        // A trigger while done changes nothing
        uint32_t before = bench.read(kStatus);
        bench.write(kControl, kTrigger);
        bench.run(3000);
        bench.expect(bench.read(kStatus) == before, "software trigger while done changed STATUS");
        check_capture(bench, capture, random);
    });

    // A write that starts at edge e has its setup cycle end at e + 1, so its trigger sample is e + 1
    run_case("software trigger and a match on the same sample", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 200, false, 0x0000EEEE00000000ull, kField);
        arm(bench, capture);
        bench.run(900);
        uint64_t sample = bench.edge() + 3;
        bench.force_match(sample, 1);
        bench.run(2);
        capture.trigger_edge = bench.write(kControl, kTrigger);
        check_capture(bench, capture, random);
        bench.expect(capture.trigger_edge == sample + 1, "software trigger not on the forced sample");
        bench.expect(bench.status().software, "SOFTWARE not set for a trigger on the same sample");
    });

    run_case("match one sample before a software trigger", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 200, false, 0x0000EEEE00000000ull, kField);
        arm(bench, capture);
        bench.run(900);
        uint64_t sample = bench.edge() + 2;
        bench.force_match(sample, 1);
        bench.run(2);
        capture.trigger_edge = bench.write(kControl, kTrigger);
        check_capture(bench, capture, random);
        bench.expect(!bench.status().software, "SOFTWARE set although the match came first");
    });

    run_case("arm and trigger in one write", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 300, false, 0x0000EEEE00000000ull, kField);
        arm(bench, capture, true);
        check_capture(bench, capture, random);
    });

    // With ARM and TRIGGER at edge A, the last sample is written and DONE rises at A + 2048
    run_case("data port in the first cycle with DONE set", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 0, false, 0, ~0ull);
        arm(bench, capture, true);
        bench.run(2047);
        ApbResult early = bench.access(false, kData);
        bench.expect(early.access_edge == capture.arm_edge + 2049, "access not in the first cycle with DONE set");
        bench.expect(early.error, "data read in the first cycle with DONE set was not refused");
        ApbResult next = bench.access(false, kData);
        bench.expect(!next.error, "data read in the second cycle with DONE set was refused");
        bench.expect(next.data == static_cast<uint32_t>(bench.sample(capture.arm_edge - 1).probe), "first word after DONE");
    });

    run_case("re-arm while waiting", [&](Bench& bench) {
        Capture first;
        configure(bench, first, 100, false, 0x0000AAAA00000000ull, kField);
        arm(bench, first);
        bench.run(600);
        Capture second;
        configure(bench, second, 900, false, 0x0000BBBB00000000ull, kField);
        arm(bench, second);
        Status s = bench.status();
        bench.expect(s.armed && !s.triggered, "state after re-arming");
        bench.force_match(second.arm_edge - 1 + 2400, 1);
        check_capture(bench, second, random);
    });

    run_case("re-arm while filling", [&](Bench& bench) {
        Capture first;
        configure(bench, first, 10, false, 0x0000AAAA00000000ull, kField);
        arm(bench, first);
        bench.force_match(first.arm_edge - 1 + 20, 1);
        bench.run(200);
        Status s = bench.status();
        bench.expect(s.armed && s.triggered && s.trigger_index == 10, "filling state before re-arming");
        Capture second;
        configure(bench, second, 1200, false, 0x0000CCCC00000000ull, kField);
        bench.write(kReadPointer, 77);
        arm(bench, second);
        s = bench.status();
        bench.expect(s.armed && !s.triggered && !s.done && s.trigger_index == 0, "state after re-arming");
        bench.expect(bench.read(kReadPointer) == 0, "arming did not clear the read pointer");
        bench.force_match(second.arm_edge - 1 + 1500, 1);
        check_capture(bench, second, random);
    });

    run_case("re-arm after done", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 64, true, 0x0000DDDD00000000ull, kField);
        for (int round = 0; round < 3; ++round) {
            arm(bench, capture);
            bench.refused(false, kData, "data read right after re-arming");
            bench.force_match(capture.arm_edge - 1 + 2100 + 500 * round, 3);
            check_capture(bench, capture, random);
        }
    });

    run_case("read pointer and word order", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 1000, false, 0x0000F0F000000000ull, kField);
        arm(bench, capture);
        bench.force_match(capture.arm_edge - 1 + 2500, 1);
        if (!wait_done(bench)) return;
        Expected expected = Reference(bench).expected(capture, bench.edge());
        uint64_t oldest = expected.trigger - expected.pre;

        // Start near the end and wrap
        bench.write(kReadPointer, 2046);
        for (unsigned index : {2046u, 2047u, 0u, 1u}) {
            const Sample& want = bench.sample(oldest + index);
            bench.expect(bench.read(kData) == static_cast<uint32_t>(want.probe), "low word at " + std::to_string(index));
            bench.expect(bench.read(kReadPointer) == (index | 1u << 16), "word select after the low word");
            bench.expect(bench.read(kData) == static_cast<uint32_t>(want.probe >> 32), "middle word at " + std::to_string(index));
            bench.expect(bench.read(kReadPointer) == (index | 2u << 16), "word select after the middle word");
            bench.expect(bench.read(kData) == want.extra, "high word at " + std::to_string(index));
            bench.expect(bench.read(kReadPointer) == ((index + 1) & 0x7FF), "pointer after the high word");
        }

        // A pointer write starts again at the low word
        bench.write(kReadPointer, expected.pre);
        bench.read(kData);
        bench.write(kReadPointer, expected.pre);
        const Sample& trigger = bench.sample(expected.trigger);
        bench.expect(bench.read(kData) == static_cast<uint32_t>(trigger.probe), "trigger sample at the trigger index");
        bench.expect(bench.read(kData) == static_cast<uint32_t>(trigger.probe >> 32), "trigger sample middle word");
        bench.expect(bench.read(kData) == trigger.extra, "trigger sample high word");
    });

    run_case("board reset in mid-capture", [&](Bench& bench) {
        Capture capture;
        configure(bench, capture, 400, true, 0x0000ABCD00000000ull, kField);
        arm(bench, capture);
        bench.run(500);
        bench.set_reset(true);
        bench.run(2);
        bench.refused(false, kStatus, "read in reset");
        bench.refused(true, kMatchLow, "write in reset");
        bench.set_reset(false);

        // The first access after the reset is served
        bench.expect(bench.read(kStatus) == 0, "STATUS after the reset");
        bench.expect(bench.read(kControl) == 0, "CONTROL after the reset");
        bench.expect(bench.read(kMatchHigh) == 0, "MATCH_HIGH after the reset");
        bench.expect(bench.read(kPretrigger) == 0, "PRETRIGGER after the reset");
        bench.refused(false, kData, "data read after the reset");
        bench.run(3000);
        bench.expect(bench.read(kStatus) == 0, "capture ran on after the reset");

        configure(bench, capture, 400, false, 0x0000ABCD00000000ull, kField);
        arm(bench, capture);
        bench.force_match(capture.arm_edge - 1 + 2300, 1);
        check_capture(bench, capture, random);
    });

    std::printf("%u passed, %u failed\n", cases_passed, cases_failed);
    return cases_failed == 0 ? 0 : 1;
}
