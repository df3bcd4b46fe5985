// Block-level testbench

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstring>
#include <functional>
#include <iostream>
#include <string>
#include <vector>

#include "bench.h"
#include "verilated.h"

using namespace bvm;

namespace {

std::string cases_folder = "tests/cases";
std::string view = "fpga";

CaseSpec load(const std::string& name)
{
    return read_case(cases_folder + "/" + name + ".case");
}

unsigned frame_pixels(const CaseSpec& spec)
{
    return spec.width * spec.height;
}

std::vector<unsigned> generations_of_frames(const Bench& bench)
{
    std::vector<unsigned> generations;
    for (const Record& r : bench.received())
        if (r.header().type == kTypeFrame)
            generations.push_back(r.header().generation);
    return generations;
}

void expect_generations(Bench& bench, const std::vector<unsigned>& want)
{
    const std::vector<unsigned> got = generations_of_frames(bench);
    std::string text;
    for (unsigned g : got)
        text += " " + std::to_string(g);
    if (got != want)
        bench.error("frame record generations:" + text);
    else
        bench.note("frame record generations:" + text);
}

// Read every entry of the four step tables of one scale, ending where CONTRAST_ADDR wraps
void read_back_tables(Bench& bench, unsigned scale)
{
    bench.write(reg::kContrastAddr, reg::contrast_addr(scale, 1, 0));
    for (int i = 0; i < kSteps * kContrastEntries; ++i)
        bench.read(reg::kContrastData);
    bench.read(reg::kContrastAddr);
}

std::vector<const Record*> map_records(const Bench& bench, unsigned scale)
{
    std::vector<const Record*> maps;
    for (const Record& r : bench.received())
        if (r.header().type == kTypeMap && r.header().scale == scale)
            maps.push_back(&r);
    return maps;
}

void run_spec(Bench& bench, const CaseSpec& spec, bool check_expect)
{
    bench.note(spec.name + ": " + std::to_string(spec.frames) + " frame(s) of " + std::to_string(spec.width) + " x " +
               std::to_string(spec.height));
    bench.configure(spec.params);
    for (unsigned f = 0; f < spec.frames; ++f)
        bench.queue_frame(generate_frame(spec, f), uint16_t(0x0100 | f), nullptr,
                          f < spec.restart.size() && spec.restart[f]);
    bench.wait_idle();
    if (check_expect)
        bench.check_expectations(spec, spec.frames);
    bench.check_registers();
}

// Cases

void case_smoke(Bench& bench)
{
    bench.check_registers();

    // Check the reset values of the release 2.0 registers
    const uint32_t version = bench.read(reg::kRecordVersion).data;
    const uint32_t percentile2 = bench.read(reg::kPercentile2).data;
    const uint32_t threshold = bench.read(reg::kPersistThreshold).data;
    if (version != 2 || percentile2 != 6554 || threshold != 32)
        bench.error("RECORD_VERSION " + std::to_string(version) + ", PERCENTILE2 " + std::to_string(percentile2) +
                    ", PERSIST_THRESHOLD " + std::to_string(threshold) + " after reset, expected 2, 6554 and 32");

    // Write the new fields with bits above their width
    bench.write(reg::kPercentile2, 0x5A3C1);
    bench.write(reg::kPersistThreshold, 0x3C7);
    const uint32_t field2 = bench.read(reg::kPercentile2).data, field_t = bench.read(reg::kPersistThreshold).data;
    if (field2 != 0xA3C1 || field_t != 0xC7)
        bench.error("PERCENTILE2 reads " + std::to_string(field2) + " and PERSIST_THRESHOLD " +
                    std::to_string(field_t) + " after writes with bits above their fields");

    // Provoke error responses
    bench.write(reg::kBlockId, 0);
    bench.write(reg::kFrameCount, 5);
    bench.write(reg::kRecordVersion, 1);
    bench.write(0x0A8, 1);
    bench.write(0x0FFC, 1);
    bench.write(reg::kFormat, 250u | 240u << 16);
    bench.write(reg::kFormat, 240u | 1081u << 16);
    bench.write(reg::kFormat, 1968u | 240u << 16);
    bench.read(0x0A4);
    run_spec(bench, load("smoke_mixed"), false);
    run_spec(bench, load("smoke_wide"), false);
}

void case_range_guard(Bench& bench)
{
    for (const char* name : {"review_400_433", "span31", "span32", "end_of_range"})
        run_spec(bench, load(name), true);
}

void case_table_commit(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    for (unsigned f = 0; f < 3; ++f)
        bench.queue_frame(generate_frame(spec, f), uint16_t(f));
    bench.wait_accepted(100, "first frame to start");
    bench.run_until([&] { return !bench.model().commit_pending(); }, 100000, "table copy");

    // Load a new table slowly enough to cross a frame start
    ContrastTable table = default_contrast_table(1);
    for (unsigned v = 0; v < table.size(); ++v)
        table[v] = uint16_t(std::min<unsigned>(65535, table[v] * 3 / 2 + (v & 7)));
    Random random(99);
    const uint32_t started = bench.model().counters().frames_started;
    bench.write(reg::kContrastAddr, reg::kContrastAllScales << 12);
    for (uint16_t c : table) {
        bench.write(reg::kContrastData, c);
        bench.idle_apb(50 + random.below(60));
    }
    bench.write(reg::kPercentile, 1300);
    const uint32_t crossed = bench.model().counters().frames_started - started;
    if (crossed == 0)
        bench.error("testbench: the table load crossed no frame start");
    bench.note("table load crossed " + std::to_string(crossed) + " frame start(s)");

    // Commit, then check that shadow writes are refused while pending
    bench.write(reg::kCommit, 1);
    bench.write(reg::kContrastData, 1);
    bench.write(reg::kPercentile, 5);
    bench.read(reg::kCommit);
    bench.wait_idle();
    expect_generations(bench, {1, 1, 2});
    bench.check_registers();

    // Read back the copied table into step 2, then across the wrap from step 4 to step 1
    for (unsigned step : {1u, 4u}) {
        bench.write(reg::kContrastAddr, reg::contrast_addr(0, step, 1000));
        for (int i = 0; i < 40; ++i)
            bench.read(reg::kContrastData);
        bench.read(reg::kContrastAddr);
    }
}

void case_commit_back_to_back(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    const unsigned pixels = frame_pixels(spec);
    bench.set_gap(0);
    bench.configure(spec.params);
    for (unsigned f = 0; f < 4; ++f)
        bench.queue_frame(generate_frame(spec, f), uint16_t(f));
    bench.wait_accepted(100, "first frame to start");
    bench.run_until([&] { return !bench.model().commit_pending(); }, 100000, "table copy");

    // Arm in the last row of frame 1
    bench.write(reg::kPercentile, 6000);
    bench.write(reg::grad_threshold(0), 30);
    bench.wait_accepted(2 * pixels - 60, "last row of frame 1");
    bench.write(reg::kCommit, 1);

    // Arm after the last pixel of frame 3, before frame 4 starts
    bench.wait_accepted(3 * pixels + 1000, "frame 3");
    bench.write(reg::kPercentile, 300);
    bench.write(reg::scale_weight(0), 3);
    bench.wait_accepted(4 * pixels, "end of frame 3");
    bench.write(reg::kCommit, 1);
    bench.queue_frame(generate_frame(spec, 4), 4);
    bench.wait_idle();

    // Arm on an idle block and start the next frame at once
    bench.wait_commit_done();
    bench.write(reg::kPercentile, 655);
    bench.write(reg::kCommit, 1);
    const uint64_t armed = bench.cycle();
    bench.queue_frame(generate_frame(spec, 5), 5);
    bench.wait_accepted(5 * pixels + 1, "start of frame 5");
    bench.note("frame 5 started " + std::to_string(bench.last_sof_cycle() - armed) + " cycle(s) after the commit");
    bench.wait_idle();
    expect_generations(bench, {1, 1, 2, 2, 3, 4});
    bench.check_registers();
}

void case_early_sof(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    bench.queue_partial(generate_frame(spec, 0), 100 * spec.width + 17, 0);
    bench.queue_frame(generate_frame(spec, 1), 1);
    bench.queue_partial(generate_frame(spec, 2), 5, 2);
    bench.queue_frame(generate_frame(spec, 2), 3);
    bench.wait_idle();
    bench.check_registers();
}

void case_abort(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    PixelOp abort;
    abort.abort = true;
    bench.configure(spec.params);
    bench.queue_op(abort);
    bench.queue_partial(generate_frame(spec, 0), 120 * spec.width + 3, 0);
    bench.queue_op(abort);
    bench.queue_frame(generate_frame(spec, 1), 1);
    bench.queue_op(abort);
    bench.queue_frame(generate_frame(spec, 2), 2);
    bench.wait_idle();
    bench.check_registers();
}

void case_eol_error(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    auto queue_with_eol_fault = [&](const Image& frame, unsigned row, unsigned column, bool missing) {
        for (unsigned y = 0; y < frame.height; ++y)
            for (unsigned x = 0; x < frame.width; ++x) {
                PixelOp op;
                op.code = frame.at(x, y);
                op.sof = x == 0 && y == 0;
                op.eol = x + 1 == frame.width;
                if (y == row && x == column)
                    op.eol = !missing;
                bench.queue_op(op);
            }
    };
    queue_with_eol_fault(generate_frame(spec, 0), 5, 100, false);
    bench.queue_frame(generate_frame(spec, 1), 1);
    queue_with_eol_fault(generate_frame(spec, 2), 7, spec.width - 1, true);
    bench.queue_frame(generate_frame(spec, 2), 2);
    bench.wait_idle();
    bench.check_registers();
}

void case_reset_mid_frame(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    bench.queue_frame(generate_frame(spec, 0), 0);
    bench.queue_frame(generate_frame(spec, 1), 1);
    bench.wait_accepted(frame_pixels(spec) + 100 * spec.width, "row 100 of frame 1");
    bench.note("reset in row 100 of frame 1");
    bench.reset_block(10);
    bench.check_registers();
    bench.configure(spec.params);
    bench.queue_frame(generate_frame(spec, 2), 2);
    bench.queue_frame(generate_frame(spec, 1), 3);
    bench.wait_idle();
    bench.check_registers();
}

void case_reset_after_flat(Bench& bench)
{
    run_spec(bench, load("flat4"), true);
    bench.note("reset after the flat frame");
    bench.reset_block(10);
    run_spec(bench, load("smoke_mixed"), false);
    run_spec(bench, load("ramp_banding"), true);
    CaseSpec bands = load("bands4");
    bands.frames = 1;
    run_spec(bench, bands, true);
}

void case_pixels_before_sof(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.write(reg::kControl, 1);
    auto stray = [&](unsigned count) {
        for (unsigned i = 0; i < count; ++i) {
            PixelOp op;
            op.code = uint16_t(i * 7 & 0x3FF);
            op.eol = i % spec.width == spec.width - 1;
            bench.queue_op(op);
        }
    };
    stray(500);
    bench.wait_idle();
    bench.check_registers();
    bench.configure(spec.params);
    bench.queue_frame(generate_frame(spec, 0), 0);
    stray(37);
    bench.queue_frame(generate_frame(spec, 1), 1);
    bench.wait_idle();
    bench.check_registers();
}

void case_table_after_reset(Bench& bench)
{
    // Score a frame with a table of its own in place
    const CaseSpec spec = load("smoke_mixed");
    Params custom = spec.params;
    for (ContrastSteps& steps : custom.contrast)
        for (ContrastTable& table : steps)
            table.fill(65535);
    bench.configure(custom);
    bench.queue_frame(generate_frame(spec, 0), 0);
    bench.wait_idle();

    // Reset and offer pixels while the fill runs
    bench.note("reset with the loaded table in place");
    bench.reset_block(10, false);
    for (unsigned i = 0; i < 20; ++i) {
        PixelOp op;
        op.code = uint16_t(i);
        bench.queue_op(op);
    }
    const ApbResult status = bench.read(reg::kStatus, bench.status_mask());
    if (!(status.data & 0x400))
        bench.error("STATUS bit 10 low during the table fill");

    // Arm a commit during the fill, so that a table write is refused at once
    const uint64_t writes = bench.table_writes();
    bench.write(reg::kFormat, spec.params.height << 16 | spec.params.width);
    bench.write(reg::kCommit, 1);
    if (!bench.write(reg::kContrastData, 1234).error)
        bench.error("table write accepted while a commit is pending");
    if (bench.cycles_since_reset() >= kTableFillCycles)
        bench.error("refused table write waited for the fill");
    bench.read(reg::kStatus, bench.status_mask());

    // Read an entry during the fill, which waits for its end
    bench.write(reg::kContrastAddr, 0);
    bench.read(reg::kContrastData);
    bench.note("table read during the fill completed " + std::to_string(bench.cycles_since_reset()) +
               " cycles after reset");
    if (bench.cycles_since_reset() <= kTableFillCycles)
        bench.error("table read completed before the fill ended");

    // Read back every entry of the four steps, then the other scale fields
    read_back_tables(bench, 0);
    for (unsigned scale = 1; scale < 8; ++scale) {
        bench.write(reg::kContrastAddr, scale << 12 | 300);
        bench.read(reg::kContrastData);
    }
    bench.wait_idle();
    bench.check_registers();

    // Score the same frame with no table load, the commit armed during the fill applying at its start
    if (bench.table_writes() != writes)
        bench.error("testbench loaded a table after the reset");
    bench.queue_frame(generate_frame(spec, 0), 1);
    bench.queue_frame(generate_frame(spec, 1), 2);
    bench.wait_idle();
    bench.check_registers();

    // Insist that the two tables gave different maps for the same frame
    std::vector<const Record*> maps;
    for (const Record& r : bench.received())
        if (r.header().type == kTypeMap)
            maps.push_back(&r);
    if (maps.size() != 3 * kScalesBuiltCount)
        bench.error("expected " + std::to_string(3 * kScalesBuiltCount) + " map records, got " +
                    std::to_string(maps.size()));
    else if (maps[0]->words == maps[kScalesBuiltCount]->words)
        bench.error("testbench: the loaded table and the default table gave the same map");
}

void case_disable(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    const unsigned pixels = frame_pixels(spec);
    bench.configure(spec.params);
    for (unsigned f = 0; f < 3; ++f)
        bench.queue_frame(generate_frame(spec, f), uint16_t(f));

    // Clear enable in the middle of frame 0 while pixels flow, enable again inside frame 1
    bench.wait_accepted(pixels / 2, "middle of frame 0");
    bench.write(reg::kControl, 0);
    bench.wait_accepted(pixels + 300, "start of frame 1");
    bench.write(reg::kControl, 1);
    bench.wait_idle();
    bench.check_registers();

    // Clear enable while a start of frame waits at the barrier
    bench.set_gap(0);
    const uint64_t first = bench.accepted();
    bench.queue_frame(generate_frame(spec, 3), 3);
    bench.queue_frame(generate_frame(spec, 4), 4);
    bench.wait_accepted(first + pixels, "end of frame 3");
    bench.write(reg::kControl, 0);
    bench.wait_idle();
    bench.write(reg::kControl, 1);
    bench.queue_frame(generate_frame(spec, 5), 5);
    bench.wait_idle();
    bench.check_registers();

    // Clear enable and set it again inside one frame, which stays discarded
    bench.set_gap(0.1);
    const uint64_t next = bench.accepted();
    bench.queue_frame(generate_frame(spec, 6), 6);
    bench.queue_frame(generate_frame(spec, 7), 7);
    bench.wait_accepted(next + pixels / 3, "first third of frame 6");
    bench.write(reg::kControl, 0);
    bench.read(reg::kStatus, 0x100);
    bench.read(reg::kDroppedFrames);
    bench.write(reg::kControl, 1);
    bench.wait_idle();
    bench.check_registers();

    std::string frames;
    for (const Record& r : bench.received())
        if (r.header().type == kTypeFrame)
            frames += " " + std::to_string(r.header().slot);
    bench.note("frame records for tags" + frames);
    if (frames != " 2 3 5 7")
        bench.error("frame records for tags" + frames + ", expected 2 3 5 7");
}

void case_record_drop(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    const unsigned frame_length = kFrameRecordLength, map_length = kHeaderWords + 16;
    const ResultPolicy map_short{frame_length, map_length - 1, true};
    const ResultPolicy all_short{0, frame_length - 1, true};
    const ResultPolicy not_ready{520, 8191, false};
    const ResultPolicy ample{map_length, 8191, true};
    const ResultPolicy frame_exact{frame_length, frame_length, true};
    const ResultPolicy map_exact{map_length, map_length, true};
    bench.queue_frame(generate_frame(spec, 0), 0, &map_short);
    bench.queue_frame(generate_frame(spec, 1), 1, &all_short);
    bench.queue_frame(generate_frame(spec, 2), 2, &not_ready);
    bench.queue_frame(generate_frame(spec, 0), 3, &ample);
    bench.queue_frame(generate_frame(spec, 1), 4, &frame_exact);
    bench.queue_frame(generate_frame(spec, 2), 5, &map_exact);
    bench.wait_idle();
    bench.check_registers();

    std::string kinds;
    for (const Record& r : bench.received())
        kinds += r.header().type == kTypeFrame ? "F" + std::to_string(r.header().flags) + " " : "M ";
    bench.note("records received: " + kinds);
    std::string maps_sent;
    for (unsigned s = 0; s < kScalesBuiltCount; ++s)
        maps_sent += "M ";
    // Only the first frame restarts, after the commit, because a dropped record leaves the chain alone
    const std::string dropped = "F" + std::to_string(kScalesBuilt) + " ";
    const std::string first = "F" + std::to_string(kScalesBuilt | kFlagRestart) + " ";
    const std::string expected = first + maps_sent + "F0 " + dropped + maps_sent + "F0 ";
    if (kinds != expected)
        bench.error("records received: " + kinds + ", expected " + expected);
}

void case_random_params(Bench& bench)
{
    Random random(bench.cycle() + 7);
    const char* generators[] = {"mixed", "dither", "noise", "ramp", "edges"};
    for (int round = 0; round < 3; ++round) {
        CaseSpec spec = make_case(generators[random.below(5)], random.next(), 240 + 48 * random.below(4),
                                  240 + random.below(64));
        spec.frames = 2;
        spec.name = "random " + spec.generator;
        spec.params.percentile = uint16_t(random.below(4) ? random.below(3000) : random.next());
        spec.params.grad_threshold[0] = uint16_t(random.below(64));
        spec.params.scale_weight[0] = uint8_t(random.next());
        for (ContrastTable& table : spec.params.contrast[0])
            for (uint16_t& c : table)
                c = uint16_t(random.next());
        run_spec(bench, spec, false);
    }
}

void case_step_bands(Bench& bench)
{
    for (const char* name : {"bands1", "bands2", "bands3", "bands4", "bands_strips"})
        run_spec(bench, load(name), true);
}

void case_code_ends(Bench& bench)
{
    for (const char* name :
         {"ends_span28", "ends_span29", "ends_span30", "ends_span31", "code_ends_low", "code_ends_high"})
        run_spec(bench, load(name), true);
}

void case_shadow_generation(Bench& bench)
{
    const CaseSpec spec = load("bands_strips");
    Params first = spec.params, second = spec.params;
    for (unsigned s = 0; s < kScalesBuiltCount; ++s)
        for (unsigned k = 1; k <= kSteps; ++k) {
            const ContrastTable defaults = default_contrast_table(k);
            for (unsigned v = 0; v < kContrastEntries; ++v) {
                first.contrast[s][k - 1][v] = uint16_t(std::min<unsigned>(65535, defaults[v] * 3 / 2 + (v & 7)));
                second.contrast[s][k - 1][v] = uint16_t(defaults[v] + 7 * s + k);
            }
        }

    // Two commits, each with every table changed
    bench.configure(first);
    bench.queue_frame(generate_frame(spec, 0), 0x0200);
    bench.wait_idle();
    bench.configure(second);
    bench.queue_frame(generate_frame(spec, 0), 0x0201);
    bench.wait_idle();

    // Retune step 3 of scale 2 alone, so that every other table comes from the copy after the last swap
    bench.wait_commit_done();
    bench.write(reg::kContrastAddr, reg::contrast_addr(2, 3, 0));
    for (unsigned v = 0; v < kContrastEntries; ++v)
        bench.write(reg::kContrastData, 2000 + 2 * v);
    bench.write(reg::kCommit, 1);
    bench.queue_frame(generate_frame(spec, 0), 0x0202);
    bench.wait_idle();
    expect_generations(bench, {1, 2, 3});

    // Read back the shadow bank of every scale after the copy
    bench.wait_commit_done();
    for (unsigned s = 0; s < kScalesBuiltCount; ++s)
        read_back_tables(bench, s);
    bench.check_registers();

    // Insist that each table change reached the records
    const std::vector<const Record*> maps0 = map_records(bench, 0), maps2 = map_records(bench, 2);
    if (maps0.size() != 3 || maps2.size() != 3)
        bench.error("expected three map records of scales 0 and 2");
    else if (maps0[0]->words == maps0[1]->words || maps2[1]->words == maps2[2]->words)
        bench.error("testbench: a table change left the maps unchanged");
}

void case_reset_tables(Bench& bench)
{
    const CaseSpec spec = load("bands_strips");
    bench.note("first frame after power-on");
    bench.configure(spec.params, false);
    bench.queue_frame(generate_frame(spec, 0), 0x0300);
    bench.wait_idle();

    // Put a table of 65535 into both banks of every step
    Params custom = spec.params;
    for (ContrastSteps& steps : custom.contrast)
        for (ContrastTable& table : steps)
            table.fill(65535);
    bench.configure(custom);
    bench.queue_frame(generate_frame(spec, 0), 0x0301);
    bench.wait_idle();
    bench.wait_commit_done();

    // Reset with a table write, then a table read, in the first cycle after release
    for (bool write : {true, false}) {
        uint64_t completed = 0;
        bench.note(std::string("reset with a table ") + (write ? "write" : "read") + " in the first cycle after it");
        bench.reset_block(10, true, [&] {
            if (write)
                bench.write(reg::kContrastData, 4321);
            else
                bench.read(reg::kContrastData);
            completed = bench.cycles_since_reset();
        });
        bench.note("table access completed " + std::to_string(completed) + " cycles after reset");
        if (completed <= kTableFillCycles)
            bench.error("table access in the first cycle after reset completed before the fill ended");
        for (unsigned s = 0; s < kScalesBuiltCount; ++s)
            read_back_tables(bench, s);

        // Score the first frame with the tables of the fill
        bench.configure(spec.params, false);
        bench.queue_frame(generate_frame(spec, 0), write ? 0x0302 : 0x0303);
        bench.wait_idle();
        bench.check_registers();
    }
    const std::vector<const Record*> maps = map_records(bench, 0);
    if (maps.size() != 4 || maps[1]->words == maps[2]->words)
        bench.error("testbench: the table of 65535 and the filled tables gave the same map");
}

// A commit whose swap is timed against a host access
struct TimedSwap {
    unsigned scale = 0;
    unsigned step = 1;
    unsigned entry = 0;
    uint16_t value = 0;
    uint16_t last_copied = 0;
    unsigned stray = 0;
    uint64_t start_of_frame = 0;
    uint64_t release = 0;
};

constexpr uint64_t kReadCycles = 5;
constexpr uint64_t kTableWriteCycles = 4;
constexpr uint64_t kRefusedWriteCycles = 3;

// Load one table entry, commit, and queue a start of frame behind some stray pixels, held back until release
TimedSwap arm_swap(Bench& bench, unsigned trial, unsigned stray)
{
    TimedSwap swap;
    swap.scale = trial % kScalesBuiltCount;
    swap.step = trial % kSteps + 1;
    swap.entry = (trial * 131 + 17) % 1000;
    swap.value = uint16_t(0x9000 + trial * 0x0123);
    swap.stray = stray;

    // Keep the word that the last copy read from the bank that the swap makes the shadow
    swap.last_copied = bench.model().active().contrast[swap.scale][swap.step - 1][kContrastEntries - 1];
    if (swap.value == swap.last_copied || swap.value == 0)
        bench.error("testbench: entry value " + std::to_string(swap.value) + " cannot tell the banks apart");

    if (bench.model().commit_pending())
        bench.wait_commit_done();

    // Wait for the block to leave the barrier of the last frame, so that the start of frame meets the commit at once
    bool at_barrier = true;
    for (int poll = 0; poll < 200 && at_barrier; ++poll) {
        at_barrier = bench.read(reg::kStatus, 0).data & 0x300;
        if (at_barrier)
            bench.idle_apb(50);
    }
    if (at_barrier)
        bench.error("testbench: the block stayed at the barrier");

    const uint32_t address = reg::contrast_addr(swap.scale, swap.step, swap.entry);
    bench.write(reg::kContrastAddr, address);
    bench.write(reg::kContrastData, swap.value);
    bench.write(reg::kContrastAddr, address);
    bench.write(reg::kCommit, 1);

    // Queue the stray pixels, a start of frame and an abort, all held back
    bench.set_gap(0);
    bench.hold_pixels(true);
    for (unsigned i = 0; i < stray; ++i) {
        PixelOp op;
        op.code = uint16_t(3 * i);
        bench.queue_op(op);
    }
    for (unsigned i = 0; i < 4; ++i) {
        PixelOp op;
        op.code = uint16_t(500 + i);
        op.sof = i == 0;
        bench.queue_op(op);
    }
    PixelOp abort;
    abort.abort = true;
    bench.queue_op(abort);
    swap.start_of_frame = bench.accepted() + stray + 1;
    return swap;
}

void release_swap(Bench& bench, TimedSwap& swap)
{
    bench.hold_pixels(false);
    swap.release = bench.cycle();
}

// Return the swap cycle, in which the block refuses the start of frame once to apply the commit
uint64_t swap_cycle(Bench& bench, const TimedSwap& swap)
{
    bench.wait_accepted(swap.start_of_frame, "start of frame that applies the commit");
    const uint64_t offered = swap.release + swap.stray + 1;
    if (bench.last_sof_cycle() != offered + 1)
        bench.error("testbench: start of frame offered in cycle " + std::to_string(offered) + " was taken in cycle " +
                    std::to_string(bench.last_sof_cycle()) + ", not one cycle later at the swap");
    return offered;
}

// Start a CONTRAST_DATA read whose table cycle lies offset cycles after the swap cycle
void read_across_swap(Bench& bench, unsigned trial, int offset)
{
    const unsigned stray = offset < 1 ? unsigned(1 - offset) : 0;
    const unsigned delay = offset > 1 ? unsigned(offset - 1) : 0;
    TimedSwap swap = arm_swap(bench, trial, stray);
    release_swap(bench, swap);
    bench.idle_apb(delay);

    // Read, the table cycle coming two cycles after the call
    const uint64_t called = bench.cycle();
    const uint64_t table_cycle = called + 2;
    const ApbResult got = bench.read(reg::kContrastData);
    const uint64_t latency = bench.cycle() - called;
    const uint32_t copy_left = bench.model().copy_cycles_left();
    const uint64_t swap_at = swap_cycle(bench, swap);
    const int64_t landed = int64_t(table_cycle) - int64_t(swap_at);

    // Log the outcome, naming the source of a wrong value
    char text[240];
    std::snprintf(text, sizeof text, "table cycle at swap %+lld%s: read 0x%04x after %llu cycles, written 0x%04x",
                  (long long)landed, landed == 0 ? " (swap cycle)" : "", got.data, (unsigned long long)latency,
                  swap.value);
    std::string line = text;
    const bool later = bench.model().generation() > 1;
    if (later) {
        std::snprintf(text, sizeof text, ", last word of the previous copy 0x%04x", swap.last_copied);
        line += text;
    }
    if (got.data != swap.value)
        line += later && got.data == swap.last_copied ? ", read the last word of the previous copy"
                                                      : ", read a word that is not the written entry";
    bench.note(line);
    if (landed != offset)
        bench.error("testbench: read aimed at swap " + std::to_string(offset) + " landed at " +
                    std::to_string(landed));

    // A read that meets the swap or the copy waits for the end of the copy
    if (landed >= 0 && (copy_left != 0 || latency <= kTableCopyCycles))
        bench.error("read with its table cycle at swap " + std::to_string(landed) + " completed after " +
                    std::to_string(latency) + " cycles, " + std::to_string(copy_left) +
                    " cycles before the copy ended");
    if (landed < 0 && latency != kReadCycles)
        bench.error("read with its table cycle before the swap completed after " + std::to_string(latency) +
                    " cycles");
    bench.wait_idle();
}

// Start one access with its setup phase in the given cycle after the swap, and return its latency
template <typename Access>
uint64_t access_after_swap(Bench& bench, unsigned trial, uint64_t setup_after_swap, Access access)
{
    TimedSwap swap = arm_swap(bench, trial, 0);
    release_swap(bench, swap);
    const uint64_t swap_at = swap_cycle(bench, swap);
    const uint64_t call = swap_at + setup_after_swap - 1;
    if (bench.cycle() > call)
        bench.error("testbench: cycle " + std::to_string(bench.cycle()) + " is past the access");
    else
        bench.idle_apb(unsigned(call - bench.cycle()));
    access(swap);
    const uint64_t latency = bench.cycle() - call;
    bench.wait_idle();
    return latency;
}

void case_contrast_read_swap(Bench& bench)
{
    unsigned trial = 0;

    // Sweep the read across the first commit after each reset
    bench.note("first commit after reset");
    for (int offset = -3; offset <= 3; ++offset) {
        if (offset != -3)
            bench.reset_block(10);
        read_across_swap(bench, trial++, offset);
    }

    // Sweep the read across later commits, the first of them after one plain commit
    bench.note("later commits");
    bench.reset_block(10);
    access_after_swap(bench, trial++, 10, [](const TimedSwap&) {});
    for (int offset = -3; offset <= 3; ++offset)
        read_across_swap(bench, trial++, offset);

    // Sweep COMMIT reads, table writes and table reads over the end of the copy, set up from 3 cycles before
    // the first cycle after the copy to 3 cycles after it
    const uint64_t copy_end = kTableCopyCycles + 2;
    for (uint64_t setup = copy_end - 3; setup <= copy_end + 3; ++setup) {
        const bool pending = setup < copy_end;
        const std::string at = "set up at swap +" + std::to_string(setup);

        // Read COMMIT, compared with the model
        ApbResult commit;
        access_after_swap(bench, trial++, setup, [&](const TimedSwap&) { commit = bench.read(reg::kCommit); });
        if (commit.data != (pending ? 1u : 0u))
            bench.error("COMMIT read " + at + " returned " + std::to_string(commit.data));

        // Write the swapped entry, then read it back
        ApbResult write;
        TimedSwap written;
        const uint64_t write_latency = access_after_swap(bench, trial++, setup, [&](const TimedSwap& swap) {
            write = bench.write(reg::kContrastData, uint16_t(~swap.value));
            written = swap;
        });
        bench.write(reg::kContrastAddr, reg::contrast_addr(written.scale, written.step, written.entry));
        const uint16_t entry = uint16_t(bench.read(reg::kContrastData).data);
        const uint16_t want_entry = pending ? written.value : uint16_t(~written.value);
        if (write.error != pending || entry != want_entry)
            bench.error("table write " + at + (write.error ? " refused" : " accepted") + ", entry reads " +
                        std::to_string(entry));
        if (write_latency != (pending ? kRefusedWriteCycles : kTableWriteCycles))
            bench.error("table write " + at + " took " + std::to_string(write_latency) + " cycles");

        // Read the table, held until the copy ends if its table cycle meets the copy
        const uint64_t read_latency = access_after_swap(bench, trial++, setup, [&](const TimedSwap&) {
            bench.read(reg::kContrastData);
        });
        const uint64_t want_read = setup + 1 < copy_end ? copy_end + kReadCycles - 1 - setup : kReadCycles;
        if (read_latency != want_read)
            bench.error("table read " + at + " took " + std::to_string(read_latency) + " cycles, expected " +
                        std::to_string(want_read));

        bench.note(at + ": COMMIT " + std::to_string(commit.data) + ", table write " +
                   (write.error ? "refused" : "accepted") + " after " + std::to_string(write_latency) +
                   " cycles, table read after " + std::to_string(read_latency));
    }
    bench.check_registers();
}

// Clear enable with the write completing offset cycles from the swap cycle, write PERCENTILE set up in
// swap + setup, then enable, commit again and score a frame
void disable_across_swap(Bench& bench, const CaseSpec& spec, unsigned trial, int offset, uint64_t setup)
{
    constexpr unsigned kStray = 4;
    TimedSwap swap = arm_swap(bench, trial, kStray);
    const unsigned before = bench.read(reg::kStatus, 0).data & 0xFF;
    release_swap(bench, swap);
    const uint64_t swap_at = swap.release + kStray + 1;
    const std::string at = "enable cleared at swap " + std::string(offset < 0 ? "" : "+") + std::to_string(offset);

    // Call the write two cycles ahead of its completion
    bench.idle_apb(unsigned(int(kStray) + offset - 1));
    bench.write(reg::kControl, 0);
    const int64_t completed = int64_t(bench.cycle() - 1) - int64_t(swap_at);
    if (completed != offset)
        bench.error("testbench: CONTROL write aimed at swap " + std::to_string(offset) + " completed at " +
                    std::to_string(completed));

    // Expect the start of frame taken in the swap cycle when enable is already 0 there, else one cycle later
    bench.wait_accepted(swap.start_of_frame, "start of frame at the swap");
    const uint64_t want_start = offset < 0 ? swap_at : swap_at + 1;
    if (bench.last_sof_cycle() != want_start)
        bench.error(at + ": start of frame taken at swap +" + std::to_string(bench.last_sof_cycle() - swap_at));

    // Write a shadowed register around the end of the copy
    const uint64_t call = swap_at + setup - 1;
    if (bench.cycle() > call)
        bench.error("testbench: cycle " + std::to_string(bench.cycle()) + " is past the PERCENTILE write");
    else
        bench.idle_apb(unsigned(call - bench.cycle()));
    const ApbResult write = bench.write(reg::kPercentile, 30000 + 1000 * trial);
    bench.wait_idle();
    const unsigned generation = bench.read(reg::kStatus, bench.status_mask()).data & 0xFF;
    const unsigned commit = bench.read(reg::kCommit).data;
    bench.check_registers();

    // Compare with the outcome that the Interface document gives
    const bool swapped = offset >= 0;
    const bool accepted = swapped && setup >= kTableCopyCycles + 2;
    const unsigned want_generation = (before + (swapped ? 1 : 0)) & 0xFF;
    std::string line = at + ", PERCENTILE set up at swap +" + std::to_string(setup) + ": generation " +
                       std::to_string(before) + " to " + std::to_string(generation) + ", COMMIT " +
                       std::to_string(commit) + ", write " + (write.error ? "refused" : "accepted");
    bench.note(line);
    if (generation != want_generation || commit != (swapped ? 0u : 1u) || write.error == accepted)
        bench.error(at + ": expected generation " + std::to_string(want_generation) + ", COMMIT " +
                    std::to_string(swapped ? 0 : 1) + ", write " + (accepted ? "accepted" : "refused"));

    // Enable, commit again and score one frame with the generation after it
    bench.write(reg::kControl, 1);
    bench.write(reg::kCommit, 1);
    bench.set_gap(0.1);
    bench.queue_frame(generate_frame(spec, trial % spec.frames), uint16_t(0x0600 | trial));
    bench.wait_idle();
    const std::vector<unsigned> generations = generations_of_frames(bench);
    if (generations.empty() || generations.back() != ((want_generation + 1) & 0xFF))
        bench.error(at + ": frame scored with generation " +
                    (generations.empty() ? std::string("none") : std::to_string(generations.back())) +
                    ", expected " + std::to_string((want_generation + 1) & 0xFF));
    bench.check_registers();
}

void case_disable_swap(Bench& bench)
{
    const CaseSpec spec = load("smoke_mixed");
    bench.configure(spec.params);
    bench.queue_frame(generate_frame(spec, 0), 0x0600);
    bench.wait_idle();

    // Sweep the write from two cycles before the swap cycle to two after, then the last refused setup cycle
    unsigned trial = 1;
    for (int offset = -2; offset <= 2; ++offset)
        disable_across_swap(bench, spec, trial++, offset, kTableCopyCycles + 2);
    disable_across_swap(bench, spec, trial++, 0, kTableCopyCycles + 1);
}

uint32_t pack(const Taps& taps)
{
    return uint32_t(taps[0]) | uint32_t(taps[1]) << 8 | uint32_t(taps[2]) << 16 | uint32_t(taps[3]) << 24;
}

void case_decimator_taps(Bench& bench)
{
    const CaseSpec asymmetric = load("decim_asym"), box = load("decim_box");
    run_spec(bench, asymmetric, false);

    // Commit other taps while a frame runs, so that the next frame, queued without a gap, takes them
    bench.set_gap(0);
    bench.configure(asymmetric.params);
    bench.queue_frame(generate_frame(asymmetric, 0), 0x0400);
    bench.queue_frame(generate_frame(asymmetric, 1), 0x0401);
    bench.wait_accepted(bench.accepted() + 1000, "frame under way");
    bench.wait_commit_done();
    for (unsigned k = 0; k + 1 < kScales; ++k) {
        bench.write(reg::decim_h(k), pack(box.params.decim_h[k]));
        bench.write(reg::decim_v(k), pack(box.params.decim_v[k]));
    }
    uint32_t shifts = 0;
    for (unsigned k = 0; k + 1 < kScales; ++k)
        shifts |= uint32_t(box.params.decim_shift[k]) << (4 * k);
    bench.write(reg::kDecimShift, shifts);
    bench.write(reg::kCommit, 1);
    bench.wait_idle();
    bench.set_gap(0.1);
    run_spec(bench, box, false);
    expect_generations(bench, {1, 1, 2, 3, 4});
}

void case_full_hd(Bench& bench)
{
    // Score straight after reset with no register write, so the frame uses the bank that was active at reset
    CaseSpec spec = make_case("mixed", 5, 1920, 1080);
    bench.note("full_hd: 1 frame of 1920 x 1080 at the reset values");
    bench.queue_frame(generate_frame(spec, 0), 0);
    bench.wait_idle();
    bench.check_registers();
}

// Persistence and second percentile

unsigned max_vis_of(uint32_t entry)
{
    return entry & 0xFF;
}

unsigned count_of(uint32_t entry)
{
    return entry >> 8 & 0xFF;
}

// Frame number of the frame record received last
uint32_t last_frame(Bench& bench)
{
    for (size_t i = bench.received().size(); i-- > 0;)
        if (bench.received()[i].header().type == kTypeFrame)
            return bench.received()[i].header().frame_number;
    bench.error("no frame record received");
    return 0;
}

// Call check(scale, bx, by, max_vis, count) on every map entry of one frame and count the failures
template <typename Check>
void check_entries(Bench& bench, uint32_t frame, const std::string& what, Check check)
{
    unsigned maps = 0, wrong = 0;
    std::string first;
    for (unsigned s = 0; s < kScalesBuiltCount; ++s) {
        const Record* map = bench.map_of(frame, s);
        if (!map)
            continue;
        ++maps;
        const unsigned nbx = map->words[3] & 0xFFFF;
        for (size_t i = kHeaderWords; i < map->words.size(); ++i) {
            const unsigned block = unsigned(i - kHeaderWords);
            const unsigned bx = block % nbx, by = block / nbx;
            const int want = check(s, bx, by, max_vis_of(map->words[i]), count_of(map->words[i]));
            if (want >= 0 && unsigned(want) != count_of(map->words[i]) && wrong++ == 0)
                first = "scale " + std::to_string(s) + " block (" + std::to_string(bx) + ", " + std::to_string(by) +
                        ") max_vis " + std::to_string(max_vis_of(map->words[i])) + " count " +
                        std::to_string(count_of(map->words[i])) + ", expected " + std::to_string(want);
        }
    }
    if (maps == 0)
        bench.error(what + ": no map record of frame " + std::to_string(frame));
    else if (wrong)
        bench.error(what + ": " + std::to_string(wrong) + " counts differ from the case's expectation, first " + first);
}

// Insist on the restart flag of a frame and on a count of exactly length wherever max_vis reaches T
void expect_chain(Bench& bench, uint32_t frame, bool restarted, unsigned length, unsigned threshold,
                  const std::string& what)
{
    const Record* record = bench.frame_of(frame);
    if (!record) {
        bench.error(what + ": no frame record of frame " + std::to_string(frame));
        return;
    }
    if (record->header().restarted() != restarted)
        bench.error(what + ": frame " + std::to_string(frame) + " restart flag " +
                    std::to_string(record->header().restarted()));
    check_entries(bench, frame, what, [&](unsigned, unsigned, unsigned, unsigned max_vis, unsigned) {
        return max_vis >= threshold ? int(std::min(255u, length)) : 0;
    });
    bench.note(what + ": frame " + std::to_string(frame) + (restarted ? " restarted" : " continues") +
               ", counts " + std::to_string(std::min(255u, length)) + " at T " + std::to_string(threshold));
}

void case_restart_causes(Bench& bench)
{
    // Count every block every frame, so that each count is the length of the chain
    CaseSpec spec = load("smoke_mixed");
    spec.params.persist_threshold = 0;
    const unsigned pixels = frame_pixels(spec);
    bench.configure(spec.params);
    unsigned index = 0;
    auto frame = [&](bool restart_bit, bool restarted, unsigned length, const std::string& what) {
        bench.wait_idle();
        const uint32_t number = bench.starts_taken();
        bench.queue_frame(generate_frame(spec, index % spec.frames), uint16_t(0x0700 | index), nullptr, restart_bit);
        ++index;
        bench.wait_idle();
        if (last_frame(bench) != number)
            bench.error(what + ": frame " + std::to_string(number) + " was not scored");
        expect_chain(bench, number, restarted, length, 0, what);
    };
    PixelOp abort;
    abort.abort = true;

    frame(false, true, 1, "commit after reset");
    frame(false, false, 2, "next frame");

    bench.wait_commit_done();
    bench.write(reg::kCommit, 1);
    frame(false, true, 1, "commit alone");
    frame(false, false, 2, "next frame");

    bench.queue_partial(generate_frame(spec, 0), 120 * spec.width + 3, 0x0780);
    bench.queue_op(abort);
    frame(false, true, 1, "abort in row 120");
    frame(false, false, 2, "next frame");

    // Abort while scale 0 drains its first block row, which the centres of input row 70 end
    for (unsigned offset : {1u, 40u, 160u}) {
        bench.queue_partial(generate_frame(spec, 1), 71 * spec.width + offset, 0x0781);
        bench.queue_op(abort);
        frame(false, true, 1, "abort at pixel " + std::to_string(offset) + " of row 71");
    }
    frame(false, false, 2, "next frame");

    bench.queue_partial(generate_frame(spec, 2), 100 * spec.width + 17, 0x0782);
    frame(false, true, 1, "start of frame in row 100");
    frame(false, false, 2, "next frame");

    const Image broken = generate_frame(spec, 0);
    for (unsigned y = 0; y < broken.height; ++y)
        for (unsigned x = 0; x < broken.width; ++x) {
            PixelOp op;
            op.code = broken.at(x, y);
            op.sof = x == 0 && y == 0;
            op.eol = x + 1 == broken.width || (y == 5 && x == 100);
            op.tag = 0x0783;
            bench.queue_op(op);
        }
    frame(false, true, 1, "line end at column 100");
    frame(false, false, 2, "next frame");

    // Clear enable in the middle of a frame and set it again before the frame would end
    const uint64_t first = bench.accepted();
    bench.queue_frame(generate_frame(spec, 1), 0x0784);
    bench.wait_accepted(first + pixels / 2, "middle of the frame");
    bench.write(reg::kControl, 0);
    bench.write(reg::kControl, 1);
    bench.wait_idle();
    frame(false, true, 1, "enable cleared inside a frame");
    frame(false, false, 2, "next frame");

    // Drop whole frames while disabled, with and without the restart bit
    for (bool restart_bit : {false, true}) {
        bench.write(reg::kControl, 0);
        bench.queue_frame(generate_frame(spec, 2), 0x0785, nullptr, restart_bit);
        bench.wait_idle();
        bench.write(reg::kControl, 1);
        frame(false, true, 1, std::string("start dropped while disabled, restart bit ") + (restart_bit ? "1" : "0"));
        frame(false, false, 2, "next frame");
    }

    frame(true, true, 1, "restart bit");
    frame(false, false, 2, "next frame");

    // A start of frame with abort is no start, so its restart bit counts for nothing
    PixelOp aborted_start;
    aborted_start.sof = true;
    aborted_start.abort = true;
    aborted_start.restart = true;
    bench.queue_op(aborted_start);
    frame(false, false, 3, "restart bit on an aborted start of frame");

    // A dropped start leaves an armed commit for the next start taken, which restarts once
    bench.wait_commit_done();
    const unsigned generation = bench.read(reg::kStatus, 0).data & 0xFF;
    bench.write(reg::kPercentile, 1000);
    bench.write(reg::kCommit, 1);
    bench.write(reg::kControl, 0);
    bench.queue_frame(generate_frame(spec, 0), 0x0786);
    bench.wait_idle();
    const unsigned after_drop = bench.read(reg::kStatus, 0).data & 0xFF;
    bench.write(reg::kControl, 1);
    frame(false, true, 1, "commit armed over a dropped start");
    const Record* record = bench.frame_of(last_frame(bench));
    if (after_drop != generation || !record || record->header().generation != ((generation + 1) & 0xFF))
        bench.error("commit over a dropped start: generation " + std::to_string(generation) + ", " +
                    std::to_string(after_drop) + " after the drop, record names " +
                    (record ? std::to_string(record->header().generation) : std::string("none")));
    frame(false, false, 2, "next frame");
    bench.check_registers();
}

void case_dropped_restart_bit(Bench& bench)
{
    // Count up banded blocks, then drop a start that carries the restart bit while disabled
    const CaseSpec spec = load("bands4");
    bench.configure(spec.params);
    bench.queue_frame(generate_frame(spec, 1), 0x0800);
    bench.queue_frame(generate_frame(spec, 1), 0x0801);
    bench.wait_idle();
    const uint32_t second = last_frame(bench);
    unsigned counted = 0;
    check_entries(bench, second, "before the drop", [&](unsigned, unsigned, unsigned, unsigned, unsigned count) {
        counted += count == 2;
        return -1;
    });
    if (!counted)
        bench.error("testbench: no block counted two frames before the drop");

    bench.write(reg::kControl, 0);
    bench.queue_frame(generate_frame(spec, 1), 0x0802, nullptr, true);
    bench.wait_idle();
    bench.write(reg::kControl, 1);
    bench.queue_frame(generate_frame(spec, 1), 0x0803);
    bench.wait_idle();

    const uint32_t next = last_frame(bench);
    const Record* record = bench.frame_of(next);
    if (next != second + 1 || !record || !record->header().restarted())
        bench.error("frame after the dropped start is not flagged as restarted");
    unsigned ones = 0;
    check_entries(bench, next, "after the dropped start", [&](unsigned, unsigned, unsigned, unsigned, unsigned count) {
        ones += count == 1;
        return count <= 1 ? -1 : 1;
    });
    bench.note(std::to_string(counted) + " block(s) at count 2 before the drop, " + std::to_string(ones) +
               " at count 1 after it");
    bench.check_registers();
}

// Blocks of a frame that reach T, from a model run chosen to pick the stimulus
struct Spread {
    unsigned above = 0;
    unsigned below = 0;
};

Spread spread(const FrameScore& score, unsigned threshold)
{
    Spread result;
    for (const ScaleResult& scale : score.scales)
        for (uint8_t max_vis : scale.map)
            (max_vis >= threshold ? result.above : result.below)++;
    return result;
}

// Score one frame of a case with the model alone, to choose a threshold
FrameScore model_score(const Image& frame, const Params& params)
{
    FrameScorer scorer;
    return scorer.score(frame, params, kScalesBuilt, params.scale_enable & kScalesBuilt);
}

// Run identical frames, then one whose left half is flat, then the first content again
void persistence_run(Bench& bench, unsigned frames)
{
    CaseSpec spec = load("smoke_mixed");
    const Image content = generate_frame(spec, 0);

    // Take T as the median non-zero max_vis of scale 0, so that blocks lie on both sides of it
    std::vector<unsigned> values;
    const FrameScore score = model_score(content, spec.params);
    for (uint8_t max_vis : score.scales[0].map)
        if (max_vis)
            values.push_back(max_vis);
    std::sort(values.begin(), values.end());
    spec.params.persist_threshold = uint8_t(values.empty() ? 1 : values[values.size() / 2]);
    const unsigned threshold = spec.params.persist_threshold;
    const Spread sides = spread(score, threshold);
    bench.note("T " + std::to_string(threshold) + ", " + std::to_string(sides.above) + " block(s) at or above it, " +
               std::to_string(sides.below) + " below");
    if (!sides.above || !sides.below)
        bench.error("testbench: T leaves every block on one side");

    bench.set_gap(0);
    bench.configure(spec.params);
    const uint32_t first = bench.starts_taken();
    const uint64_t accepted = bench.accepted();
    for (unsigned f = 0; f < frames; ++f) {
        // Keep two frames queued at most
        if (f >= 2)
            bench.wait_accepted(accepted + uint64_t(f - 1) * content.pixels.size(), "frame " + std::to_string(f - 1));
        bench.queue_frame(content, uint16_t(0x0900 | (f & 0xFF)));
    }
    bench.wait_idle();
    for (unsigned f = 0; f < frames; ++f)
        expect_chain(bench, first + f, f == 0, f + 1, threshold, "identical frame " + std::to_string(f));

    // Flatten the left half, so that the blocks there fall below T
    Image flat_left = content;
    for (unsigned y = 0; y < flat_left.height; ++y)
        for (unsigned x = 0; x < 128; ++x)
            flat_left.at(x, y) = 512;
    bench.queue_frame(flat_left, 0x09F0);
    bench.queue_frame(content, 0x09F1);
    bench.wait_idle();
    const uint32_t fall = first + frames;
    std::vector<std::vector<bool>> fell(kScalesBuiltCount);
    unsigned fallen = 0, held = 0;
    check_entries(bench, fall, "left half flat", [&](unsigned s, unsigned bx, unsigned by, unsigned max_vis, unsigned) {
        const unsigned nbx = blocks_across(spec.width, int(s));
        fell[s].resize(nbx * blocks_down(spec.height, int(s)));
        const bool before = score.scales[s].map[by * nbx + bx] >= threshold;
        fell[s][by * nbx + bx] = max_vis < threshold;
        fallen += before && max_vis < threshold;
        held += before && max_vis >= threshold;
        return max_vis < threshold ? 0 : int(before ? std::min(255u, frames + 1) : 1);
    });
    check_entries(bench, fall + 1, "content again", [&](unsigned s, unsigned bx, unsigned by, unsigned max_vis, unsigned) {
        const unsigned nbx = blocks_across(spec.width, int(s));
        if (max_vis < threshold)
            return 0;
        return int(fell[s][by * nbx + bx] ? 1 : std::min(255u, frames + 2));
    });
    bench.note(std::to_string(fallen) + " block(s) fell to 0 and " + std::to_string(held) + " held on the flat frame");
    if (!fallen || !held)
        bench.error("testbench: the flat half left no block falling or none holding");

    // Insist on saturation where the run is long enough
    if (frames >= 255) {
        unsigned saturated = 0;
        check_entries(bench, fall - 1, "last identical frame", [&](unsigned, unsigned, unsigned, unsigned max_vis,
                                                                     unsigned count) {
            saturated += count == 255;
            return max_vis >= threshold ? 255 : 0;
        });
        bench.note(std::to_string(saturated) + " block(s) held at 255");
        if (!saturated)
            bench.error("no block held at 255");
    }
    bench.set_gap(0.1);
    bench.check_registers();
}

void case_persistence_count(Bench& bench)
{
    persistence_run(bench, 20);
}

void case_persistence_saturation(Bench& bench)
{
    persistence_run(bench, 260);
}

void case_persistence_threshold(Bench& bench)
{
    // Choose T from the model's max_vis so that blocks sit exactly at T and at T - 1
    CaseSpec spec = load("smoke_mixed");
    const Image content = generate_frame(spec, 0);
    const FrameScore score = model_score(content, spec.params);
    std::array<bool, 256> present{};
    for (const ScaleResult& scale : score.scales)
        for (uint8_t max_vis : scale.map)
            present[max_vis] = true;
    unsigned threshold = 0;
    for (unsigned t = 254; t >= 2 && !threshold; --t)
        if (present[t] && present[t - 1])
            threshold = t;
    if (!threshold) {
        bench.error("testbench: no pair of max_vis values T - 1 and T in the content");
        return;
    }

    // Run three frames at that T
    spec.params.persist_threshold = uint8_t(threshold);
    bench.configure(spec.params);
    const uint32_t first = bench.starts_taken();
    for (unsigned f = 0; f < 3; ++f)
        bench.queue_frame(content, uint16_t(0x0A00 | f));
    bench.wait_idle();
    unsigned at = 0, below = 0;
    for (unsigned f = 0; f < 3; ++f)
        check_entries(bench, first + f, "T " + std::to_string(threshold),
                      [&](unsigned, unsigned, unsigned, unsigned max_vis, unsigned) {
                          at += f == 2 && max_vis == threshold;
                          below += f == 2 && max_vis == threshold - 1;
                          return max_vis >= threshold ? int(f + 1) : 0;
                      });
    bench.note("T " + std::to_string(threshold) + ": " + std::to_string(at) + " block(s) at T, " +
               std::to_string(below) + " at T - 1");
    if (!at || !below)
        bench.error("testbench: no block at T or none at T - 1 in the records");

    // Find a uniform contrast table that puts blocks at 254 and 255, and run it at T = 255
    Params saturating = spec.params;
    saturating.persist_threshold = 255;
    bool found = false;
    for (unsigned value = 65535; value >= 256 && !found; value = value * 7 / 8) {
        for (ContrastSteps& steps : saturating.contrast)
            for (ContrastTable& table : steps)
                table.fill(uint16_t(value));
        std::array<bool, 256> seen{};
        for (const ScaleResult& scale : model_score(content, saturating).scales)
            for (uint8_t max_vis : scale.map)
                seen[max_vis] = true;
        found = seen[254] && seen[255];
        if (found)
            bench.note("contrast tables of " + std::to_string(value) + " put blocks at 254 and 255");
    }
    if (!found)
        bench.error("testbench: no uniform contrast table puts blocks at 254 and 255");
    bench.configure(saturating);
    const uint32_t top = bench.starts_taken();
    for (unsigned f = 0; f < 2; ++f)
        bench.queue_frame(content, uint16_t(0x0A10 | f));
    bench.wait_idle();
    unsigned full = 0;
    for (unsigned f = 0; f < 2; ++f)
        check_entries(bench, top + f, "T 255", [&](unsigned, unsigned, unsigned, unsigned max_vis, unsigned) {
            full += f == 1 && max_vis == 255;
            return max_vis == 255 ? int(f + 1) : 0;
        });
    if (!full)
        bench.error("testbench: no block at 255 in the records");
    bench.check_registers();
}

// True when no scored centre of scale s falls in block (bx, by)
bool block_without_centre(const CaseSpec& spec, unsigned s, unsigned bx, unsigned by)
{
    const unsigned size = block_size(int(s));
    const unsigned width = scale_width(spec.width, int(s)), height = scale_height(spec.height, int(s));
    auto empty = [&](unsigned b, unsigned extent) {
        const unsigned low = b * size, high = low + size - 1;
        return extent < 2 * kHalfWindow + 1 || high < unsigned(kHalfWindow) || low > extent - 1 - kHalfWindow;
    };
    return empty(bx, width) || empty(by, height);
}

void case_persistence_t0(Bench& bench)
{
    // Count every block every frame, those without a scored centre too
    CaseSpec spec = load("smoke_wide");
    spec.params.persist_threshold = 0;
    bench.configure(spec.params);
    const uint32_t first = bench.starts_taken();
    for (unsigned f = 0; f < 4; ++f)
        bench.queue_frame(generate_frame(spec, f % spec.frames), uint16_t(0x0B00 | f));
    bench.wait_idle();
    unsigned empty = 0;
    for (unsigned f = 0; f < 4; ++f) {
        expect_chain(bench, first + f, f == 0, f + 1, 0, "T 0");
        check_entries(bench, first + f, "T 0, blocks without a centre",
                      [&](unsigned s, unsigned bx, unsigned by, unsigned max_vis, unsigned) {
                          if (!block_without_centre(spec, s, bx, by))
                              return -1;
                          empty += f == 0 && s == 4;
                          return max_vis == 0 ? int(f + 1) : 1000;
                      });
    }
    bench.note(std::to_string(empty) + " block(s) of scale 4 without a scored centre");
    if (!empty)
        bench.error("testbench: scale 4 has no block without a scored centre");

    // Raise T to 1, so that the blocks without a centre read 0
    spec.params.persist_threshold = 1;
    bench.configure(spec.params);
    const uint32_t next = bench.starts_taken();
    for (unsigned f = 0; f < 3; ++f)
        bench.queue_frame(generate_frame(spec, 0), uint16_t(0x0B10 | f));
    bench.wait_idle();
    for (unsigned f = 0; f < 3; ++f) {
        expect_chain(bench, next + f, f == 0, f + 1, 1, "T 1");
        check_entries(bench, next + f, "T 1, blocks without a centre",
                      [&](unsigned s, unsigned bx, unsigned by, unsigned max_vis, unsigned) {
                          if (!block_without_centre(spec, s, bx, by))
                              return -1;
                          return max_vis == 0 ? 0 : 1000;
                      });
    }

    // Run a chain of four frames with the restart bit on the third, and its case expectations
    run_spec(bench, load("persist_restart"), true);
}

void case_second_percentile(Bench& bench)
{
    CaseSpec spec = load("smoke_mixed");
    spec.params.percentile = 3000;
    struct Rank {
        uint16_t q2;
        const char* relation;
    };
    const Rank ranks[] = {{3000, "equal"}, {700, "below"}, {0, "zero"}, {65535, "top"}, {9000, "above"}};
    unsigned differ_below = 0;
    for (const Rank& rank : ranks) {
        spec.params.percentile2 = rank.q2;
        bench.configure(spec.params);
        const uint32_t first = bench.starts_taken();
        for (unsigned f = 0; f < 2; ++f)
            bench.queue_frame(generate_frame(spec, f), uint16_t(0x0C00 | f));
        bench.wait_idle();

        // Check P2 against P and the maps in each frame record
        std::string line = "q2 " + std::to_string(rank.q2) + " (" + rank.relation + " q):";
        for (unsigned f = 0; f < 2; ++f) {
            const Record* record = bench.frame_of(first + f);
            if (!record) {
                bench.error("q2 " + std::to_string(rank.q2) + ": no frame record of frame " +
                            std::to_string(first + f));
                continue;
            }
            uint32_t score2 = 0;
            for (unsigned s = 0; s < kScalesBuiltCount; ++s) {
                const unsigned p = record->words[kHeaderWords + 2 * s] >> 24;
                const unsigned p2 = record->words[kHeaderWords + 2 * s + 1] >> 24;
                score2 += spec.params.scale_weight[s] * p2;
                unsigned largest = 0;
                if (const Record* map = bench.map_of(first + f, s))
                    for (size_t i = kHeaderWords; i < map->words.size(); ++i)
                        largest = std::max(largest, max_vis_of(map->words[i]));
                const bool ok = rank.q2 == spec.params.percentile ? p2 == p
                                : rank.q2 == 0                    ? p2 == largest && p2 >= p
                                : rank.q2 < spec.params.percentile ? p2 >= p
                                                                   : p2 <= p;
                if (!ok)
                    bench.error(line + " scale " + std::to_string(s) + " P " + std::to_string(p) + ", P2 " +
                                std::to_string(p2) + ", largest max_vis " + std::to_string(largest));
                differ_below += rank.q2 < spec.params.percentile && rank.q2 != 0 && p2 != p;
                if (f == 0)
                    line += " " + std::to_string(p) + "/" + std::to_string(p2);
            }
            if (record->words[kFrameScore2Word] != score2 ||
                (rank.q2 == spec.params.percentile && record->words[kFrameScore2Word] != record->words[kFrameScoreWord]))
                bench.error(line + " S2 " + std::to_string(record->words[kFrameScore2Word]) + ", expected " +
                            std::to_string(score2));
        }
        bench.note(line + " (P/P2 of scales 0 to 4)");
    }
    if (!differ_below)
        bench.error("testbench: a rank below q left every P2 equal to P");
    bench.check_registers();
}

void case_restart_reset(Bench& bench)
{
    // Score at the reset values, which only a 1920 x 1080 frame meets, so that the reset is the only cause
    const CaseSpec spec = make_case("mixed", 5, 1920, 1080);
    const Image content = generate_frame(spec, 0);
    const unsigned threshold = Params().persist_threshold;
    bench.set_gap(0);
    bench.queue_frame(content, 0x0D00);
    bench.queue_frame(content, 0x0D01);
    bench.wait_idle();
    expect_chain(bench, 0, true, 1, threshold, "first frame after power-on");
    expect_chain(bench, 1, false, 2, threshold, "second frame");

    // Reset in the barrier of the next frame, which abandons its records
    const uint64_t start = bench.accepted();
    bench.queue_frame(content, 0x0D02);
    bench.wait_accepted(start + content.pixels.size(), "last pixel of the third frame");
    bench.idle_apb(20);
    bench.note("reset in the barrier");
    bench.reset_block(10);
    bench.set_gap(0);
    bench.queue_frame(content, 0x0D03);
    bench.wait_idle();
    expect_chain(bench, 0, true, 1, threshold, "first frame after the reset");
    bench.check_registers();
}

// Frames named by replay.case in the case folder, such as a chain of frames kept by a clip sign-off
void case_replay(Bench& bench)
{
    const CaseSpec spec = load("replay");
    bench.note(spec.name + ": " + std::to_string(spec.frames) + " frame(s) of " + std::to_string(spec.width) + " x " +
               std::to_string(spec.height) + " from " + spec.generator);
    bench.configure(spec.params);

    // Queue each frame once the one before has been taken, so that a 1920 x 1080 chain is not held whole
    for (unsigned f = 0; f < spec.frames; ++f) {
        const uint64_t start = bench.queued_total();
        bench.queue_frame(generate_frame(spec, f), uint16_t(0x0E00 | f), nullptr,
                          f < spec.restart.size() && spec.restart[f]);
        bench.note("frame " + std::to_string(f) + " of " + std::to_string(spec.frames) + " queued at cycle " +
                   std::to_string(bench.cycle()));
        if (!bench.wait_accepted(start + frame_pixels(spec), "last pixel of frame " + std::to_string(f)))
            return;
    }
    bench.wait_idle();
    bench.check_registers();
}

struct Case {
    const char* name;
    bool ci;
    void (*body)(Bench&);
    bool named_only = false;
};

const Case cases[] = {
    {"smoke", true, case_smoke},
    {"range_guard", true, case_range_guard},
    {"table_commit", true, case_table_commit},
    {"commit_back_to_back", true, case_commit_back_to_back},
    {"early_sof", true, case_early_sof},
    {"abort", true, case_abort},
    {"eol_error", true, case_eol_error},
    {"reset_mid_frame", true, case_reset_mid_frame},
    {"reset_after_flat", true, case_reset_after_flat},
    {"pixels_before_sof", true, case_pixels_before_sof},
    {"table_after_reset", true, case_table_after_reset},
    {"disable", true, case_disable},
    {"record_drop", true, case_record_drop},
    {"random_params", true, case_random_params},
    {"step_bands", true, case_step_bands},
    {"code_ends", true, case_code_ends},
    {"shadow_generation", true, case_shadow_generation},
    {"reset_tables", true, case_reset_tables},
    {"contrast_read_swap", true, case_contrast_read_swap},
    {"disable_swap", true, case_disable_swap},
    {"decimator_taps", true, case_decimator_taps},
    {"restart_causes", true, case_restart_causes},
    {"dropped_restart_bit", true, case_dropped_restart_bit},
    {"persistence_count", true, case_persistence_count},
    {"persistence_threshold", true, case_persistence_threshold},
    {"persistence_t0", true, case_persistence_t0},
    {"second_percentile", true, case_second_percentile},
    {"restart_reset", true, case_restart_reset},
    {"persistence_saturation", true, case_persistence_saturation},
    {"full_hd", false, case_full_hd},
    {"replay", false, case_replay, true},
};

uint64_t seed_of(const std::string& name, uint64_t seed)
{
    for (char c : name)
        seed = seed * 131 + uint8_t(c);
    return seed;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::vector<std::string> selected, excepted;
    std::string transcript_path;
    uint64_t seed = 1;
    bool full = false;
    bool fail_fast = false;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--cases" && i + 1 < argc)
            cases_folder = argv[++i];
        else if (arg == "--view" && i + 1 < argc)
            view = argv[++i];
        else if (arg == "--transcript" && i + 1 < argc)
            transcript_path = argv[++i];
        else if (arg == "--seed" && i + 1 < argc)
            seed = std::stoull(argv[++i]);
        else if (arg == "--full")
            full = true;
        else if (arg == "--fail-fast")
            fail_fast = true;
        else if (arg == "--except" && i + 1 < argc)
            excepted.push_back(argv[++i]);
        else if (arg == "--list") {
            for (const Case& c : cases)
                std::cout << c.name << (c.named_only ? " (only when named)" : c.ci ? "" : " (outside CI)") << "\n";
            return 0;
        } else if (arg[0] == '+')
            continue;
        else
            selected.push_back(arg);
    }

    std::FILE* transcript = nullptr;
    if (!transcript_path.empty()) {
        transcript = std::fopen(transcript_path.c_str(), "w");
        if (!transcript) {
            std::cerr << "cannot write " << transcript_path << "\n";
            return 1;
        }
    }

    int passed = 0, failed = 0;
    std::vector<std::string> named = selected;
    named.insert(named.end(), excepted.begin(), excepted.end());
    for (const std::string& name : named) {
        bool known = false;
        for (const Case& c : cases)
            known = known || name == c.name;
        if (!known) {
            std::cout << "unknown case " << name << "\n";
            ++failed;
        }
    }
    for (const Case& c : cases) {
        const bool wanted = selected.empty() ? (c.ci || (full && !c.named_only))
                                             : std::find(selected.begin(), selected.end(), c.name) != selected.end();
        if (!wanted || std::find(excepted.begin(), excepted.end(), c.name) != excepted.end())
            continue;
        std::cout << "case " << c.name << " (" << view << " view)" << std::endl;
        if (transcript)
            std::fprintf(transcript, "case %s\n", c.name);
        int errors = 0;
        try {
            Bench bench(view, seed_of(c.name, seed), transcript);
            c.body(bench);
            errors = bench.errors();
            std::cout << "  " << bench.cycle() << " cycles, " << bench.received().size() << " records compared"
                      << std::endl;
        } catch (const std::exception& error) {
            std::cout << "  exception: " << error.what() << std::endl;
            errors = errors ? errors : 1;
        }
        if (errors) {
            std::cout << "  FAIL (" << errors << " mismatches)" << std::endl;
            ++failed;
            if (fail_fast)
                break;
        } else {
            std::cout << "  pass" << std::endl;
            ++passed;
        }
    }
    if (transcript)
        std::fclose(transcript);
    std::cout << passed << " passed, " << failed << " failed" << std::endl;
    return failed ? 1 : 0;
}
