// Trace buffer cases

#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "bench.h"
#include "bvm/regs.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace {

using namespace top;

constexpr double kUs = 1e6;

constexpr uint16_t kTraceControl = 0x8100;
constexpr uint16_t kTraceStatus = 0x8104;
constexpr uint16_t kTracePretrigger = 0x8108;
constexpr uint16_t kTraceMatchLow = 0x8110;
constexpr uint16_t kTraceMatchHigh = 0x8114;
constexpr uint16_t kTraceMaskLow = 0x8118;
constexpr uint16_t kTraceMaskHigh = 0x811C;
constexpr uint16_t kTraceData = 0x8120;

constexpr uint32_t kArm = 1, kTrigger = 2, kEdge = 4;
constexpr uint32_t kArmed = 1, kTriggered = 2, kDone = 4, kSoftware = 8;
constexpr unsigned kDepth = 2048;

struct PortSample {
    uint64_t probe = 0;
    uint8_t phase = 0;
    uint8_t mark = 0;

    bool operator==(const PortSample& other) const
    {
        return probe == other.probe && phase == other.phase && mark == other.mark;
    }
};

// A trace register write seen in its APB setup cycle
struct SetupWrite {
    size_t sample;
    uint8_t offset;
    uint32_t data;
};

std::string hex64(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(value));
    return text;
}

std::string hex32(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

std::string describe(const PortSample& s)
{
    return "probe " + hex64(s.probe) + " phase " + std::to_string(s.phase) + " mark " + std::to_string(s.mark);
}

// Record the block's debug port and the trace buffer's register writes in every clk_core cycle
class PortRecorder {
public:
    explicit PortRecorder(Bench& bench)
    {
        const VerilatedScopeNameMap* scopes = bench.context()->scopeNameMap();
        if (scopes) {
            for (const auto& entry : *scopes) {
                const VerilatedScope* scope = entry.second;
                const std::string name = entry.first;
                auto var = [&](const char* signal) -> const void* {
                    VerilatedVar* found = scope->varFind(signal);
                    return found ? found->datap() : nullptr;
                };
                if (var("dbg_probe") && var("res_space")) {
                    probe_ = static_cast<const uint64_t*>(var("dbg_probe"));
                    phase_ = static_cast<const uint8_t*>(var("dbg_phase"));
                    mark_ = static_cast<const uint8_t*>(var("dbg_mark"));
                }
                if (name.size() >= 7 && name.compare(name.size() - 7, 7, "u_trace") == 0 && var("pwdata")) {
                    psel_ = static_cast<const uint8_t*>(var("psel"));
                    penable_ = static_cast<const uint8_t*>(var("penable"));
                    pwrite_ = static_cast<const uint8_t*>(var("pwrite"));
                    paddr_ = static_cast<const uint8_t*>(var("paddr"));
                    pwdata_ = static_cast<const uint32_t*>(var("pwdata"));
                }
            }
        }
        if (found())
            bench.on_core_edge([this] { take(); });
    }

    bool found() const { return probe_ && phase_ && mark_ && psel_ && penable_ && pwrite_ && paddr_ && pwdata_; }
    const std::vector<PortSample>& samples() const { return samples_; }

    // Sample of the setup cycle of the last write of a CONTROL bit
    long last_control_write(uint32_t bit) const
    {
        for (auto it = writes_.rbegin(); it != writes_.rend(); ++it)
            if (it->offset == 0 && (it->data & bit))
                return long(it->sample);
        return -1;
    }

private:
    void take()
    {
        samples_.push_back({*probe_, uint8_t(*phase_ & 0x1F), uint8_t(*mark_ & 7)});
        if (*psel_ && !*penable_ && *pwrite_)
            writes_.push_back({samples_.size() - 1, *paddr_, *pwdata_});
    }

    const uint64_t* probe_ = nullptr;
    const uint8_t* phase_ = nullptr;
    const uint8_t* mark_ = nullptr;
    const uint8_t* psel_ = nullptr;
    const uint8_t* penable_ = nullptr;
    const uint8_t* pwrite_ = nullptr;
    const uint8_t* paddr_ = nullptr;
    const uint32_t* pwdata_ = nullptr;
    std::vector<PortSample> samples_;
    std::vector<SetupWrite> writes_;
};

struct Setup {
    std::string name;
    uint32_t probe_select = 0;
    uint64_t value = 0;
    uint64_t mask = 0;
    bool edge = false;
    unsigned pretrigger = 0;
};

// Capture that the recorded port values call for
struct Prediction {
    bool found = false;
    size_t trigger = 0;
    unsigned trigger_index = 0;
    bool software = false;
    size_t written = 0;
};

Prediction predict(const std::vector<PortSample>& samples, const Setup& setup, size_t arm, long trigger_write)
{
    Prediction p;
    auto match = [&](size_t i) { return ((samples[i].probe ^ setup.value) & setup.mask) == 0; };
    for (size_t j = arm; j < samples.size(); ++j) {
        const bool software = trigger_write >= long(arm) && j == size_t(trigger_write);
        const bool hit = setup.edge ? match(j) && !(j > 0 && match(j - 1)) : match(j);
        if (!hit && !software)
            continue;
        p.found = true;
        p.trigger = j;
        p.software = software;
        p.trigger_index = unsigned(std::min<size_t>(j - arm, setup.pretrigger));
        p.written = j - arm + 1 + (kDepth - 1 - p.trigger_index);
        return p;
    }
    return p;
}

uint32_t read_trace(Bench& bench, uint16_t addr)
{
    const RegResult got = bench.read(addr);
    if (got.status != kStatusOk)
        bench.error("trace register " + hex32(addr) + " answered with status " + std::to_string(got.status));
    return got.data;
}

// Program the trigger, arm it, optionally re-arm or trigger by software, wait for DONE and
// check the capture sample by sample against the recorded debug port
void capture(Bench& bench, const PortRecorder& recorder, const Setup& setup, double rearm_after_ps,
             double software_after_ps)
{
    bench.note(setup.name + ": PROBE_SELECT " + std::to_string(setup.probe_select) + ", value " +
               hex64(setup.value) + ", mask " + hex64(setup.mask) + (setup.edge ? ", edge" : ", level") +
               ", pre-trigger " + std::to_string(setup.pretrigger));

    // Select the probe and set the trigger
    bench.write_ok(bvm::reg::kProbeSelect, setup.probe_select);
    bench.write_ok(kTraceMatchLow, uint32_t(setup.value));
    bench.write_ok(kTraceMatchHigh, uint32_t(setup.value >> 32));
    bench.write_ok(kTraceMaskLow, uint32_t(setup.mask));
    bench.write_ok(kTraceMaskHigh, uint32_t(setup.mask >> 32));
    bench.write_ok(kTracePretrigger, setup.pretrigger);

    // Arm, and arm again while the first capture waits if asked
    const uint32_t edge = setup.edge ? kEdge : 0;
    bench.write_ok(kTraceControl, kArm | edge);
    if (rearm_after_ps > 0) {
        bench.run_for(rearm_after_ps);
        const uint32_t status = read_trace(bench, kTraceStatus);
        if ((status & (kArmed | kDone)) != kArmed)
            bench.error(setup.name + ": TRACE_STATUS " + hex32(status) + " before the re-arm, expected ARMED");
        bench.write_ok(kTraceControl, kArm | edge);
    }
    const long arm = recorder.last_control_write(kArm);
    long trigger_write = -1;
    if (software_after_ps > 0) {
        bench.run_for(software_after_ps);
        bench.write_ok(kTraceControl, kTrigger | edge);
        trigger_write = recorder.last_control_write(kTrigger);
    }

    // Wait for DONE
    uint32_t status = 0;
    const double deadline = bench.now_ps() + 4000 * kUs;
    for (;;) {
        status = read_trace(bench, kTraceStatus);
        if (status & kDone)
            break;
        if (bench.now_ps() > deadline) {
            bench.error(setup.name + ": DONE not set within 4 ms, TRACE_STATUS " + hex32(status));
            return;
        }
        bench.run_for(20 * kUs);
    }

    // Read the capture in one burst
    const int id = bench.host().reg_read_repeat(kTraceData, 3 * kDepth);
    bench.run_until([&] { return bench.host().done(id); }, 5000 * kUs, setup.name + " readout");
    const bvm_tb::Response& response = bench.host().response(id);
    if (response.status != kStatusOk || response.data.size() != 3 * kDepth) {
        bench.error(setup.name + ": readout status " + std::to_string(response.status) + " with " +
                    std::to_string(response.data.size()) + " words");
        return;
    }

    // Predict the capture from the recorded port values
    if (arm < 0) {
        bench.error(setup.name + ": the ARM write was not seen on the trace register port");
        return;
    }
    const Prediction want = predict(recorder.samples(), setup, size_t(arm), trigger_write);
    if (!want.found) {
        bench.error(setup.name + ": DONE is set, but the recorded port values hold no trigger");
        return;
    }
    unsigned want_index = want.trigger_index;
    if (bench.options().plant == "trace_index")
        ++want_index;
    const size_t first = want.trigger - want_index;
    if (first + kDepth > recorder.samples().size()) {
        bench.error(setup.name + ": the capture runs past the recorded samples");
        return;
    }

    // Check the status and every sample
    const unsigned got_index = status >> 16 & 0x7FF;
    const bool software = status & kSoftware;
    if ((status & (kArmed | kTriggered | kDone)) != (kTriggered | kDone))
        bench.error(setup.name + ": TRACE_STATUS " + hex32(status) + ", expected TRIGGERED and DONE only");
    if (got_index != want_index)
        bench.error(setup.name + ": TRIGGER_INDEX " + std::to_string(got_index) + ", the recorded ports give " +
                    std::to_string(want_index));
    if (software != want.software)
        bench.error(setup.name + ": SOFTWARE reads " + std::to_string(software) + ", expected " +
                    std::to_string(want.software));
    unsigned wrong = 0;
    for (unsigned i = 0; i < kDepth; ++i) {
        const uint32_t low = response.data[3 * i], middle = response.data[3 * i + 1], high = response.data[3 * i + 2];
        const PortSample got{uint64_t(middle) << 32 | low, uint8_t(high & 0x1F), uint8_t(high >> 5 & 7)};
        PortSample expected = recorder.samples()[first + i];
        if (bench.options().plant == "trace_sample" && i == 1234)
            expected.probe ^= 1;
        if (got == expected && (high >> 8) == 0)
            continue;
        if (wrong++ < 4)
            bench.error(setup.name + ": sample " + std::to_string(i) + " reads " + describe(got) + " (high word " +
                        std::to_string(high) + "), the port showed " + describe(expected) + " at core sample " +
                        std::to_string(first + i));
    }
    if (wrong > 4)
        bench.error(setup.name + ": " + std::to_string(wrong) + " of 2048 samples differ");
    bench.note(setup.name + ": " + std::to_string(kDepth - wrong) + " of 2048 samples match, trigger index " +
               std::to_string(got_index) + (software ? " (software)" : "") + ", trigger " +
               std::to_string(want.trigger - size_t(arm)) + " samples after arming, " + std::to_string(want.written) +
               " samples written" + (want.written > kDepth ? ", so the buffer wrapped" : ""));
    if (!want.software && setup.probe_select == 0) {
        const PortSample& t = recorder.samples()[want.trigger];
        bench.note(setup.name + ": trigger sample at column " + std::to_string(t.probe >> 45 & 0x7FF) + ", row " +
                   std::to_string(t.probe >> 34 & 0x7FF) + ", frame state " + std::to_string(t.probe >> 56 & 7));
    }
}

// A pixel at a known frame position, an early software trigger, and a re-armed edge trigger
void trace_capture(Bench& bench)
{
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    PortRecorder recorder(bench);
    if (!recorder.found()) {
        bench.error("debug port or trace register port not found: build with tb/top/probe.vlt");
        bench.check_end();
        return;
    }

    // Match the pixel at column 100 of row 57 as the block takes it, armed in row 40
    constexpr uint64_t kTaken = uint64_t(3) << 62;
    constexpr uint64_t kColumn = uint64_t(0x7FF) << 45, kRow = uint64_t(0x7FF) << 34;
    Setup position{"position match", 0, kTaken | uint64_t(100) << 45 | uint64_t(57) << 34, kTaken | kColumn | kRow,
                   false, 1000};
    bench.wait_block_row(40, "the block in row 40");
    capture(bench, recorder, position, 0, 0);

    // Trigger by software 10 us after arming, before the pre-trigger count has filled
    Setup software{"software trigger", 3, ~uint64_t(0), ~uint64_t(0), false, 2047};
    capture(bench, recorder, software, 0, 10 * kUs);

    // Arm for the frame control entering its record state, then arm again while it waits
    Setup rearm{"re-armed edge match", 0, uint64_t(4) << 56, uint64_t(7) << 56, true, 100};
    bench.wait_block_row(10, "the block in row 10");
    capture(bench, recorder, rearm, 5 * kUs, 0);

    bench.write_ok(bvm::reg::kProbeSelect, 0);
    bench.check_registers();
    bench.check_end();
}

RegisterCase reg_trace_capture("trace_capture", trace_capture, true);

}  // namespace
