// Top-level testbench cases

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <iostream>
#include <set>
#include <string>
#include <vector>

#include "Vbvm_fpga.h"
#include "bench.h"
#include "verilated.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%x", value);
    return text;
}

Geometry small_format()
{
    return Geometry();
}

// Pick a stored frame, let it pass the fault and check that it never reaches the block
void expect_discarded(Bench& bench, int source, unsigned records_before)
{
    bench.run_until([&] { return bench.receiver().frame() > source + 1; }, 20000 * kUs, "the faulty frame to pass");
    bench.wait_records(records_before + 2, "two frame records after the fault");
    bool later = false;
    for (const Processed& p : bench.processed_frames()) {
        if (p.source == source)
            bench.error("source frame " + std::to_string(source) + " was hit by the fault but reached the block whole");
        later = later || p.source > source;
    }
    if (!later)
        bench.error("no whole frame after source frame " + std::to_string(source) + " reached the block");
}

void wait_soft_reset_clear(Bench& bench, double timeout_ps, const std::string& what)
{
    bench.run_until(
        [&] {
            const RegResult r = bench.read(kSoftReset);
            return r.status == kStatusOk && r.data == 0;
        },
        timeout_ps, what);
}

void smoke(Bench& bench)
{
    bench.bring_up(small_format());
    const Counts before = bench.read_counts();
    bench.wait_records(3, "three frame records");
    bench.check_video(before, 0, 0, "smoke");
    bench.check_registers();
    bench.check_end();
}

void stalls(Bench& bench)
{
    bvm_tb::Ft600Config config;
    config.seed = uint32_t(bench.options().seed * 7 + 1);
    config.txe_busy_percent = 60;
    config.txe_busy_min = 2;
    config.txe_busy_max = 40;
    config.rxf_gap_percent = 50;
    bench.configure_host(config);
    bench.set_result_words(8, 300);
    bench.bring_up(small_format());
    const Counts before = bench.read_counts();
    bench.wait_records(1, "the first frame record");

    // Let records pile up in the result FIFO, then read them under back-pressure
    bench.set_polling(false);
    bench.note("host stops reading results for 3 ms");
    bench.run_for(3000 * kUs);
    bench.set_polling(true);
    bench.wait_records(bench.frame_records() + 3, "three more frame records under back-pressure");
    if (bench.refreshes_in_frames() == 0)
        bench.error("no SDRAM refresh fell inside a frame transfer");
    bench.check_video(before, 0, 0, "stalls");
    bench.check_end();
}

void drift(Bench& bench)
{
    bench.bring_up(small_format());
    const double period = bench.receiver().period_ps();
    bench.receiver().set_drift(40.0, period * 0.996, period * 1.004);
    bench.note("video clock drifting by 40 ppm a line within +-0.4%");
    const Counts before = bench.read_counts();
    bench.wait_records(4, "four frame records with a drifting clock");
    bench.check_video(before, 0, 0, "drift");
    bench.check_end();
}

void fault_case(Bench& bench, const std::string& kind)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const int source = bench.next_stored_frame(1);
    const int row = int(g.height / 2);
    const Counts before = bench.read_counts();
    const unsigned records = bench.frame_records();
    bench.disturb("fault planned", source);
    int sticky = 0;
    bool started = false;
    double look_after = 0;

    if (kind == "sync_error") {
        bench.receiver().corrupt_sav(source, row, 0x0C);
        sticky = 1 << 3;
    } else if (kind == "line_length") {
        bench.receiver().line_length(source, row, -3);
        sticky = 1 << 1;
    } else if (kind == "clock_stop") {
        bench.at_line(source, row, [&] {
            bench.note("receiver clock stops in row " + std::to_string(row));
            started = true;
            bench.receiver().stop_clock();
            bench.after(2 * kUs, [&] { bench.set_pll_video_lock(false); });
            bench.after(60 * kUs, [&] {
                bench.note("receiver clock restarts");
                bench.receiver().start_clock();
                bench.after(10 * kUs, [&] { bench.set_pll_video_lock(true); });
            });
        });
        sticky = 1 << 0;
        look_after = 30 * kUs;
    } else if (kind == "clock_wrong_rate") {
        bench.at_line(source, row, [&] {
            bench.note("receiver clock 5% fast from row " + std::to_string(row));
            started = true;
            bench.receiver().set_frequency_hz(148.5e6 * 1.05);
            bench.after(60 * kUs, [&] { bench.receiver().set_frequency_hz(148.5e6); });
        });
        sticky = 1 << 0;
        look_after = 30 * kUs;
    } else if (kind == "receiver_lock_drop") {
        bench.at_line(source, row, [&] {
            bench.note("receiver lock pin low in row " + std::to_string(row) + ", clock and sync running");
            started = true;
            bench.receiver().set_lock(false);
            bench.after(30 * kUs, [&] { bench.receiver().set_lock(true); });
        });
        sticky = 1 << 0;
        look_after = 15 * kUs;
    }

    bench.note(kind + " planned in row " + std::to_string(row) + " of source frame " + std::to_string(source) +
               ", a stored frame");

    // While the clock is unhealthy, VIDEO_STATUS shows it and the video domain is held in reset
    if (look_after > 0) {
        bench.run_until([&] { return started; }, 20000 * kUs, "the fault");
        bench.run_for(look_after);
        const RegResult status = bench.read(kVideoStatus);
        const RegResult domains = bench.read(kDomainStatus);
        bench.note("during the fault: VIDEO_STATUS " + hex(status.data) + ", DOMAIN_STATUS " + hex(domains.data));
        if (status.status != kStatusOk || (status.data & 0x101) != 0x001)
            bench.error(kind + ": VIDEO_STATUS " + hex(status.data) +
                        " during the fault, expected bit 0 set and bit 8 (healthy) clear");
        if (domains.status != kStatusOk || !(domains.data & 1))
            bench.error(kind + ": DOMAIN_STATUS " + hex(domains.data) +
                        " during the fault, expected bit 0 (video in reset)");
    }
    expect_discarded(bench, source, records);
    bench.check_video(before, sticky, 1, kind);
    bench.check_end();
}

void reprogram(Bench& bench)
{
    bench.note("host programs the block format again, because a core reset returns it to 1920 x 1080");
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.commit_mid_frame();
}

void core_reset_mid_frame(Bench& bench)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();
    bench.wait_block_row(g.height / 2, "the block in mid-frame");
    bench.soft_reset(kResetCore);
    bench.check_table_fill("from SOFT_RESET");

    // Block registers are back at their reset values, FPGA registers are not
    for (uint16_t addr : {bvm::reg::kControl, bvm::reg::kFormat, bvm::reg::kFrameCount, bvm::reg::kStatus,
                          bvm::reg::kDroppedFrames})
        bench.read(addr);
    bench.read_expect(kMode, 1, "MODE after a core reset");
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 2, "two frame records after the core reset");
    bench.check_video(before, 0, 0, "core_reset_mid_frame");
    bench.check_registers();
    bench.check_end();
}

void sdram_reset_mid_frame(Bench& bench)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();
    // Reset while the block reads a frame and capture writes one
    bench.run_until(
        [&] {
            const int row = bench.receiver().row();
            return bench.block_in_frame() && bench.block_row() >= g.height / 4 && bench.block_row() < g.height * 3 / 4 &&
                   row >= int(g.height / 4) && row < int(g.height * 3 / 4);
        },
        20000 * kUs, "the block and capture both in mid-frame");
    bench.note("SDRAM reset with the block in row " + std::to_string(bench.block_row()) + " and capture in row " +
               std::to_string(bench.receiver().row()));
    const uint64_t frames = bench.frame_starts();
    bench.soft_reset(kResetSdram);
    bench.wait_records(bench.frame_records() + 2, "two frame records after the SDRAM reset");
    if (bench.frame_starts() <= frames)
        bench.error("no frame start after the SDRAM reset");
    bench.check_video(before, 0, 0, "sdram_reset_mid_frame");
    bench.check_registers();
    bench.check_end();
}

// Light TXE# back-pressure, so that the host keeps up with the records
void light_back_pressure(Bench& bench)
{
    bvm_tb::Ft600Config config;
    config.seed = uint32_t(bench.options().seed * 13 + 5);
    config.txe_busy_percent = 10;
    config.txe_busy_min = 2;
    config.txe_busy_max = 6;
    bench.configure_host(config);
}

// Poll again, wait for the reset to end, program the block and wait for its next frame record
void resume_after_core_reset(Bench& bench, const std::string& reset)
{
    bench.set_polling(true);
    wait_soft_reset_clear(bench, 500 * kUs, reset + " to end");
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 1, "a frame record after " + reset);
}

// Measure the core cycles from a released SOFT_RESET write to the block reset
int64_t measure_reset_latency(Bench& bench)
{
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    const int id = bench.issue_write(kSoftReset, kResetCore);
    const uint64_t resets = bench.block_resets();
    const uint64_t released = bench.core_cycle();
    bench.host().hold_commands(false);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the calibration core reset");
    const int64_t latency = int64_t(bench.core_cycle() - released);
    bench.finish(id);
    bench.note("SOFT_RESET write released to block reset: " + std::to_string(latency) + " core cycles");
    resume_after_core_reset(bench, "the calibration reset");
    return latency;
}

// Every record that a core reset cut must show as one sequence gap
void check_cut_gaps(Bench& bench)
{
    if (bench.cuts_seen() != bench.cut_at_reset())
        bench.error(std::to_string(bench.cut_at_reset()) + " record(s) cut but " + std::to_string(bench.cuts_seen()) +
                    " sequence gap(s) seen");
    else
        bench.note(std::to_string(bench.cuts_seen()) + " cut record(s), each seen by the host as a sequence gap");
}

void core_reset_mid_record(Bench& bench)
{
    light_back_pressure(bench);
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(2, "two frame records");
    const uint64_t delay = bench.record_delay();
    bench.note("records start " + std::to_string(delay) + " core cycles after the last pixel");
    int64_t latency = measure_reset_latency(bench);

    // Aim the reset at the middle of the first record of a frame
    const unsigned first_length = 10;
    bool cut = false;
    for (int attempt = 0; attempt < 6 && !cut; ++attempt) {
        // Leave the previous frame's records in the result FIFO for the host to read during the reset
        bench.run_until([&] { return bench.block_in_frame() && bench.block_row() == g.height - 2; }, 20000 * kUs,
                        "the end of a frame");
        bench.set_polling(false);
        bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
        bench.run_until([&] { return bench.block_in_frame() && bench.block_row() == 2; }, 20000 * kUs,
                        "the start of the next frame");
        bench.host().hold_commands(true);
        const int id = bench.issue_write(kSoftReset, kResetCore);
        const int reading = bench.queue_result_read(4000);
        const uint64_t eof = bench.last_eof_cycle();
        bench.run_until([&] { return bench.last_eof_cycle() != eof; }, 20000 * kUs, "the end of the frame");
        const int64_t target = int64_t(bench.last_eof_cycle() + delay + first_length) - latency;
        bench.run_until([&] { return int64_t(bench.core_cycle()) >= target; }, 200 * kUs, "the release time");
        const uint64_t resets = bench.block_resets();
        const unsigned cuts = bench.cut_at_reset();
        const uint64_t done = bench.block_records_done();
        bench.host().hold_commands(false);
        bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
        bench.finish(id);
        bench.run_until([&] { return bench.host().done(reading); }, 5000 * kUs, "the RESULT_READ behind the reset");
        const bool opened = bench.cut_at_reset() > cuts;
        const bool too_early = bench.last_record_start_cycle() < bench.last_eof_cycle();

        // The RESULT_READ counts as running if its response started within 10 core cycles of the reset
        const bvm_tb::Response& response = bench.host().response(reading);
        const bool streaming = response.header_cycle <= bench.last_reset_usb_cycle() + 20 &&
                               response.done_cycle > bench.last_reset_usb_cycle();
        bench.note(std::string("RESULT_READ ") + (streaming ? "running" : "not running") + " at the reset (header " +
                   std::to_string(int64_t(response.header_cycle) - int64_t(bench.last_reset_usb_cycle())) +
                   " USB cycles from it), " + std::to_string(response.records.size()) + " whole record(s) in it");
        cut = opened && streaming;
        const int64_t early = int64_t(bench.last_reset_cycle()) - int64_t(bench.last_record_start_cycle());
        bench.note("attempt " + std::to_string(attempt + 1) + ": reset " + std::to_string(early) +
                   " cycles after the last record start, " + (cut ? "record cut" : "no record open") + ", " +
                   std::to_string(done) + " records written before");
        if (!opened)
            latency += too_early ? -4 : 4;
        resume_after_core_reset(bench, "the core reset");
    }
    if (!cut)
        bench.error("no core reset landed inside a record in six attempts");
    bench.wait_records(bench.frame_records() + 1, "another frame record");
    bench.check_end();
    check_cut_gaps(bench);
}

// Aim core resets at the cycle in which the block offers the first word of a frame record, or its last word, and
// at the cycles around it. An offset counts from that cycle to the one in which the reset asserts.
void core_reset_at_record_edge(Bench& bench, bool at_end)
{
    const std::string word = std::string(at_end ? "last" : "first") + " word of the frame record";
    light_back_pressure(bench);
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(2, "two frame records");

    // Time the frame record from the first record of its frame. The records start on a phase of the scale clocks,
    // so they keep their distances however late the first one comes after the last pixel.
    const auto first_record = [&] {
        const uint64_t eof = bench.last_eof_cycle();
        bench.run_until([&] { return bench.last_eof_cycle() != eof; }, 20000 * kUs, "the end of a frame");
        bench.run_until([&] { return bench.last_record_start_cycle() > bench.last_eof_cycle(); }, 20000 * kUs,
                        "the first record of the frame");
        return bench.last_record_start_cycle();
    };
    std::vector<int64_t> distances;
    for (int frame = 0; frame < 2; ++frame) {
        const uint64_t first = first_record();
        bench.run_until([&] { return bench.frame_record_end_cycle() > first; }, 200 * kUs, "the frame record");
        distances.push_back(int64_t(at_end ? bench.frame_record_end_cycle() : bench.frame_record_start_cycle()) -
                            int64_t(first));
    }
    const int64_t distance = distances.back();
    if (distances.front() != distance)
        bench.error("the " + word + " came " + std::to_string(distances.front()) + " and then " +
                    std::to_string(distance) + " core cycles after the first record of its frame");
    bench.note("the " + word + " is offered " + std::to_string(distance) +
               " core cycles after the first record of the frame starts");

    // With clk_ref at two clk_core periods, a released SOFT_RESET write asserts the reset only every fourth core
    // cycle, at the first such cycle that is at least a fixed latency after the release. Learn the grid and the
    // bounds of that latency from every reset, and slow clk_core a little before each aimed reset so that the grid
    // meets the target.
    const int64_t grid = 4;
    const auto phase_of = [&](int64_t cycle) { return (cycle % grid + grid) % grid; };
    const int64_t measured = measure_reset_latency(bench);
    int64_t grid_phase = phase_of(int64_t(bench.last_reset_cycle()));
    int64_t latency_low = measured - grid + 1, latency_high = measured;

    const std::vector<int64_t> offsets = {-1, 0, 1, 2};
    std::set<int64_t> landed;
    const int attempts = 2 * int(offsets.size());
    for (int attempt = 0; attempt < attempts && landed.size() < offsets.size(); ++attempt) {
        const int64_t offset =
            *std::find_if(offsets.begin(), offsets.end(), [&](int64_t o) { return !landed.count(o); });
        bench.run_until([&] { return bench.block_in_frame() && bench.block_row() == g.height - 2; }, 20000 * kUs,
                        "the end of a frame");
        bench.set_polling(false);
        bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
        bench.host().hold_commands(true);
        const int id = bench.issue_write(kSoftReset, kResetCore);
        const int64_t offered = int64_t(first_record()) + distance;
        const int64_t target = offered + offset;

        // Delay clk_core by whole cycles against the other clocks, spread over 400 cycles or fewer before the
        // release. The spread divides 20 ns, so that the edges stay on whole picoseconds.
        const int64_t release = target - latency_high;
        const int64_t shift = phase_of(grid_phase - target);
        const int64_t room = release - int64_t(bench.core_cycle()) - 10;
        int64_t spread = 400;
        while (spread > 50 && spread > room)
            spread /= 2;
        if (shift != 0 && spread > room)
            bench.error("only " + std::to_string(room) + " core cycles left to shift clk_core before the release");
        else if (shift != 0) {
            const uint64_t from = bench.core_cycle();
            bench.set_period(kCore, 20000.0 + 20000.0 * double(shift) / double(spread));
            bench.run_until([&] { return bench.core_cycle() >= from + uint64_t(spread); }, 200 * kUs,
                            "the clock shift");
            bench.set_period(kCore, 20000.0);
        }

        bench.run_until([&] { return int64_t(bench.core_cycle()) >= release; }, 200 * kUs, "the release time");
        const uint64_t resets = bench.block_resets();
        const unsigned cuts = bench.cut_at_reset();
        const int64_t released = int64_t(bench.core_cycle());
        bench.host().hold_commands(false);
        bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
        bench.finish(id);

        // Narrow the latency, or start again from this reset where it disagrees with the bounds
        const int64_t reset_cycle = int64_t(bench.last_reset_cycle());
        const int64_t low = reset_cycle - released - grid + 1, high = reset_cycle - released;
        if (std::max(low, latency_low) <= std::min(high, latency_high)) {
            latency_low = std::max(low, latency_low);
            latency_high = std::min(high, latency_high);
        } else {
            latency_low = low;
            latency_high = high;
        }
        grid_phase = phase_of(reset_cycle);

        const int64_t landing = reset_cycle - offered;
        if (std::find(offsets.begin(), offsets.end(), landing) != offsets.end())
            landed.insert(landing);
        bench.note("attempt " + std::to_string(attempt + 1) + ": aimed at offset " + std::to_string(offset) +
                   " of the " + word + " with clk_core delayed " + std::to_string(shift) + " cycle(s), asserted " +
                   "at offset " + std::to_string(landing) + ", " +
                   (bench.cut_at_reset() > cuts ? "record cut" : "no record open"));
        resume_after_core_reset(bench, "the core reset");
    }
    for (int64_t offset : offsets)
        if (!landed.count(offset))
            bench.error("no core reset asserted at offset " + std::to_string(offset) + " of the " + word + " in " +
                        std::to_string(attempts) + " attempts");
    bench.wait_records(bench.frame_records() + 1, "another frame record");
    bench.check_end();
    check_cut_gaps(bench);
}

void sdram_reset_keeps_mode(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    Geometry wide;
    wide.width = 288;
    wide.line_total = 324;
    bench.note("host changes to 288 x 240");
    bench.change_format(wide);
    bench.wait_records(bench.frame_records() + 1, "a 288 x 240 frame record");

    bench.note("SDRAM domain reset alone");
    Counts before = bench.read_counts();
    bench.soft_reset(kResetSdram);
    bench.check_registers();
    bench.wait_records(bench.frame_records() + 2, "two frame records after the SDRAM reset");
    bench.check_video(before, 0, 0, "after the SDRAM reset");

    bench.note("video domain reset alone, in mid-frame");
    before = bench.read_counts();
    bench.run_until([&] { return bench.receiver().row() == int(wide.height / 2); }, 2000 * kUs, "capture in mid-frame");
    bench.soft_reset(kResetVideo);
    bench.check_registers();
    bench.wait_records(bench.frame_records() + 2, "two frame records after the video reset");
    bench.check_video(before, -1, 1, "after the video reset");
    bench.check_end();
}

void table_load_spans_frame(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    bench.wait_commit_idle();

    // Load a new step-1 table and thresholds with single writes, slowly enough to span frame starts
    const uint64_t starts = bench.frame_starts();
    bench.write_ok(bvm::reg::kContrastAddr, bvm::reg::kContrastAllScales << 12);
    const bvm::ContrastTable base = bvm::default_contrast_table(1);
    for (unsigned v = 0; v < 1024; ++v) {
        bench.write_ok(bvm::reg::kContrastData, std::min(65535u, base[v] * 5u / 4u + v % 7u));
        bench.run_for(1.5 * kUs);
        if (v % 256 == 255)
            bench.note("table entry " + std::to_string(v) + " written, " +
                       std::to_string(bench.frame_starts() - starts) + " frame start(s) so far");
    }
    bench.write_ok(bvm::reg::grad_threshold(0), 20);
    bench.write_ok(bvm::reg::kPercentile, 1311);
    const uint64_t spanned = bench.frame_starts() - starts;
    if (spanned == 0)
        bench.error("testbench: the table load spanned no frame start");
    bench.note("table load spanned " + std::to_string(spanned) + " frame start(s)");

    // Commit, then check that a write while the commit is pending is refused
    const uint8_t generation = bench.last_generation();
    bench.commit_mid_frame();
    const RegResult refused = bench.write(bvm::reg::kPercentile, 100);
    if (refused.status != kStatusSlaveError)
        bench.error("PERCENTILE write while the commit is pending answered with status " +
                    std::to_string(refused.status));
    bench.wait_records(bench.frame_records() + 3, "three frame records after the commit");
    if (bench.last_generation() == generation)
        bench.error("no record names the new generation");
    bench.check_registers();
    bench.check_end();
}

void first_cycle_access(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    unsigned in_reset = 0;
    auto check_id = [&](const RegResult& got, const std::string& when) {
        if (got.status == kStatusInReset)
            ++in_reset;
        else if (got.status != kStatusOk || got.data != bvm::reg::kBlockIdValue)
            bench.error("BLOCK_ID " + when + " reads " + hex(got.data) + " with status " +
                        std::to_string(got.status));
    };

    // Measure the time from a released read to its select at the block
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    int id = bench.issue_read(bvm::reg::kBlockId);
    const uint64_t released = bench.core_cycle();
    bench.host().hold_commands(false);
    check_id(bench.finish(id), "before the resets");
    const int64_t latency = int64_t(bench.last_select_cycle() - released);
    bench.note("a released read reaches the block " + std::to_string(latency) + " core cycles later");

    // Measure the core reset, with an access while it runs
    uint64_t resets = bench.block_resets();
    bench.write_ok(kSoftReset, kResetCore);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the core reset");
    const uint64_t rise = bench.last_reset_cycle();
    check_id(bench.read(bvm::reg::kBlockId), "during the core reset");
    bench.run_until([&] { return bench.last_release_cycle() > rise; }, 200 * kUs, "the end of the core reset");
    const int64_t length = int64_t(bench.last_release_cycle() - rise);
    bench.note("core reset lasts " + std::to_string(length) + " core cycles");
    if (in_reset == 0)
        bench.error("a read issued during the core reset was not answered with status 2");

    // Aim a held read at the first cycle after the reset, then later until one is served
    int served_gap = -1;
    for (int aim = 0; aim <= 40 && served_gap < 0; aim += 2) {
        wait_soft_reset_clear(bench, 200 * kUs, "SOFT_RESET to clear");
        resets = bench.block_resets();
        bench.write_ok(kSoftReset, kResetCore);
        bench.host().hold_commands(true);
        id = bench.issue_read(bvm::reg::kBlockId);
        bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
        const int64_t target = int64_t(bench.last_reset_cycle()) + length + aim - latency;
        bench.run_until([&] { return int64_t(bench.core_cycle()) >= target; }, 200 * kUs, "the release time");
        const size_t seen = bench.first_access_gaps().size();
        bench.host().hold_commands(false);
        const RegResult got = bench.finish(id);
        check_id(got, "right after a core reset");
        const bool reached = bench.first_access_gaps().size() > seen;
        const std::string where =
            reached ? std::to_string(bench.first_access_gaps().back()) + " cycle(s) after the reset" : "never";
        bench.note("read aimed " + std::to_string(aim) + " cycle(s) after the reset: status " +
                   std::to_string(got.status) + ", reached the block " + where);
        if (got.status == kStatusOk && reached)
            served_gap = int(bench.first_access_gaps().back());
    }
    if (served_gap < 0)
        bench.error("no read was served within 40 cycles of a core reset ending");
    else
        bench.note("earliest served access reached the block " + std::to_string(served_gap) +
                   " cycle(s) after the reset ended (0 is the first cycle)");
    if (bench.block_apb_in_reset() != 0)
        bench.error("an access reached the block while it was in reset");
    bench.set_polling(true);
    bench.read_expect(kMode, 1, "MODE after the core resets");
    reprogram(bench);

    // SDRAM-domain status stays readable while that domain is in reset
    bench.soft_reset(kResetSdram, false);
    const RegResult stored = bench.read(kFramesStored);
    if (stored.status != kStatusOk)
        bench.error("FRAMES_STORED during an SDRAM reset answered with status " + std::to_string(stored.status));
    wait_soft_reset_clear(bench, 3000 * kUs, "the SDRAM reset to end");
    bench.wait_records(bench.frame_records() + 2, "two frame records after the resets");
    bench.check_registers();
    bench.check_end();
}

void clip_record_replay(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first continuous-mode frame record");

    // Record a clip and replay it once, overlapping the recording
    const Counts before = bench.read_counts();
    bench.set_clip(true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record with one replay");
    std::set<unsigned> slots;
    auto clip_slots = [&] {
        slots.clear();
        for (const Processed& p : bench.processed_frames())
            if ((p.tag >> 8) != 0)
                slots.insert(p.tag & 0xFF);
        return slots.size();
    };
    bench.run_until([&] { return clip_slots() >= 20; }, 60000 * kUs, "twenty clip slots replayed");
    bench.drain("the clip records");
    bench.run_for(3000 * kUs);
    if (clip_slots() != 20)
        bench.error("the replay delivered " + std::to_string(slots.size()) + " distinct clip slots, expected 20");
    bench.read(kStoreStatus);
    bench.check_video(before, 0, 0, "clip");
    bench.check_end();
}

constexpr unsigned kClipSlots = 20;
constexpr double kFramePs = 1e12 / 148.5e6 * 276 * 252;

// The reader lets go of its slot before the block takes the frame's last pixel, by at most the
// pixel FIFO (3072 pixels). A frame start can wait up to the capture FIFO (1024 words) before the
// writer sees it. Both are allowed for when the start of a new attempt is compared with a read.
constexpr int64_t kReadOverlapCycles = 4500;

struct Store {
    unsigned mode = 0;
    bool complete = false;
    bool writer = false;
    bool reader = false;
    bool error = false;
    unsigned attempt = 0;
    unsigned recorded = 0;
    unsigned replay_slot = 0;
};

std::string describe(const Store& s)
{
    return "mode " + std::to_string(s.mode) + ", attempt " + std::to_string(s.attempt) + ", " +
           std::to_string(s.recorded) + " slot(s) recorded, replay at slot " + std::to_string(s.replay_slot) +
           (s.complete ? ", complete" : "") + (s.writer ? ", writer holds a slot" : "") +
           (s.reader ? ", reader holds a slot" : "");
}

std::string tag_name(uint16_t tag)
{
    return "attempt " + std::to_string(tag >> 8) + " slot " + std::to_string(tag & 0xFF);
}

unsigned next_attempt(unsigned attempt)
{
    return attempt == 255 ? 1 : attempt + 1;
}

Store read_store(Bench& bench)
{
    const RegResult got = bench.read(kStoreStatus);
    if (got.status != kStatusOk)
        bench.error("STORE_STATUS answered with status " + std::to_string(got.status));
    Store s;
    s.mode = got.data & 3;
    s.complete = got.data >> 2 & 1;
    s.writer = got.data >> 4 & 1;
    s.reader = got.data >> 5 & 1;
    s.error = got.data >> 6 & 1;
    s.attempt = got.data >> 8 & 0xFF;
    s.recorded = got.data >> 16 & 0x1F;
    s.replay_slot = got.data >> 21 & 0x1F;
    if (s.error)
        bench.error("STORE_STATUS " + hex(got.data) + " shows a protocol error");
    return s;
}

Store wait_store(Bench& bench, const std::function<bool(const Store&)>& done, double timeout_ps,
                 const std::string& what, double poll_ps = 50 * kUs)
{
    const double deadline = bench.now_ps() + timeout_ps;
    for (;;) {
        const Store s = read_store(bench);
        if (done(s))
            return s;
        if (bench.now_ps() > deadline) {
            bench.error(what + " not seen in STORE_STATUS, which reads " + describe(s));
            throw CaseStop("time-out waiting for " + what);
        }
        bench.run_for(poll_ps);
    }
}

void set_mode(Bench& bench, unsigned mode, unsigned count)
{
    bench.set_clip(true);
    bench.write_ok(kMode, mode | count << 8);
    bench.disturb("MODE " + std::to_string(mode) + " with replay count " + std::to_string(count));
}

// Write MODE in mid-frame, so that the next frame start is the first one the new mode sees
int set_mode_mid_frame(Bench& bench, unsigned mode, unsigned count)
{
    bench.run_until([&] { return bench.receiver().row() == 100; }, 2 * kFramePs, "capture in row 100");
    const int next = bench.receiver().frame() + 1;
    set_mode(bench, mode, count);
    return next;
}

int start_recording(Bench& bench, unsigned count)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first continuous-mode frame record");
    return set_mode_mid_frame(bench, 2, count);
}

// Stop the pixel stream and let the reader go idle with its request raised
void idle_reader(Bench& bench)
{
    set_mode(bench, 0, 0);
    const uint64_t quiet = uint64_t(2 * kFramePs / 20000.0);
    bench.run_until([&] { return !bench.block_in_frame() && bench.core_cycle() - bench.last_transfer_cycle() > quiet; },
                    10 * kFramePs, "a quiet pixel port");
    const Store idle = read_store(bench);
    if (idle.reader || idle.mode != 0)
        bench.error("STORE_STATUS in idle mode with the pixel port quiet: " + describe(idle));
}

// Wait for a clip frame to reach the block whole, and return its index
size_t wait_delivered(Bench& bench, unsigned attempt, unsigned slot, size_t from, double timeout_ps)
{
    const uint16_t tag = uint16_t(attempt << 8 | slot);
    size_t index = from;
    bench.run_until(
        [&] {
            const std::vector<Processed>& frames = bench.processed_frames();
            for (; index < frames.size(); ++index)
                if (frames[index].tag == tag)
                    return true;
            return false;
        },
        timeout_ps, tag_name(tag) + " at the block");
    return index;
}

// Wait for the next clip frame to reach the block whole, and return its index
size_t wait_next_clip(Bench& bench, size_t from, double timeout_ps, const std::string& what)
{
    size_t index = from;
    bench.run_until(
        [&] {
            const std::vector<Processed>& frames = bench.processed_frames();
            for (; index < frames.size(); ++index)
                if ((frames[index].tag >> 8) != 0)
                    return true;
            return false;
        },
        timeout_ps, what);
    return index;
}

// Stop the receiver clock for a while, dropping the PLL lock as a pulled cable does
void stop_video(Bench& bench, double length_ps, bool& back)
{
    bench.note("receiver clock stops in source frame " + std::to_string(bench.receiver().frame()) + " row " +
               std::to_string(bench.receiver().row()));
    bench.receiver().stop_clock();
    bench.after(2 * kUs, [&bench] { bench.set_pll_video_lock(false); });
    bench.after(length_ps, [&bench, &back] {
        bench.note("receiver clock restarts");
        bench.receiver().start_clock();
        bench.after(10 * kUs, [&bench, &back] {
            bench.set_pll_video_lock(true);
            back = true;
        });
    });
}

// A complete clip holds 20 consecutive whole source frames, all captured after the given one
void check_clip_store(Bench& bench, int after, const std::string& what)
{
    const int first = bench.stored_source(0);
    bool consecutive = first >= 0;
    if (first < 0)
        bench.error(what + ": slot 0 holds no whole source frame");
    for (unsigned k = 1; k < kClipSlots && consecutive; ++k) {
        const int source = bench.stored_source(k);
        if (source != first + int(k)) {
            bench.error(what + ": the clip is complete, but slot " + std::to_string(k) + " holds source frame " +
                        std::to_string(source) + " and slot 0 holds source frame " + std::to_string(first));
            consecutive = false;
        }
    }
    if (first >= 0 && first <= after)
        bench.error(what + ": the clip begins with source frame " + std::to_string(first) + ", not after frame " +
                    std::to_string(after));
    else if (consecutive)
        bench.note(what + ": slots 0 to 19 hold source frames " + std::to_string(first) + " to " +
                   std::to_string(first + 19));
}

Store wait_complete(Bench& bench, int after, const std::string& what, double frame_ps = kFramePs)
{
    const Store s = wait_store(bench, [](const Store& s) { return s.complete; }, 40 * frame_ps, what);
    bench.note(what + ": STORE_STATUS " + describe(s));
    check_clip_store(bench, after, what);
    return s;
}

// Check the order of the clip frames that reached the block. Every attempt starts at slot 0 and
// never comes back after a newer one. Within an attempt the slots follow each other, and start
// again from 0 after a MODE write.
void check_replay(Bench& bench, size_t from, const std::vector<uint64_t>& rewinds, const std::string& what)
{
    const std::vector<Processed>& frames = bench.processed_frames();
    std::set<int> ended;
    int attempt = -1;
    int slot = -1;
    uint64_t sof = 0;
    std::string order;
    for (size_t i = from; i < frames.size(); ++i) {
        const Processed& p = frames[i];
        const int a = p.tag >> 8;
        int s = p.tag & 0xFF;
        if (a == 0)
            continue;
        if (bench.options().plant == "replay" && a != attempt)
            s = (s + 1) % int(kClipSlots);
        order += " " + std::to_string(a) + "/" + std::to_string(s);
        bool rewound = false;
        for (uint64_t r : rewinds)
            rewound = rewound || (r > sof && r < p.sof_cycle);
        if (a != attempt) {
            if (ended.count(a))
                bench.error(what + ": attempt " + std::to_string(a) + " reached the block again after attempt " +
                            std::to_string(attempt));
            if (s != 0)
                bench.error(what + ": attempt " + std::to_string(a) + " reached the block first with slot " +
                            std::to_string(s));
            if (attempt >= 0)
                ended.insert(attempt);
        } else {
            const int expect = rewound ? 0 : (slot + 1) % int(kClipSlots);
            if (s != expect)
                bench.error(what + ": attempt " + std::to_string(a) + " slot " + std::to_string(s) +
                            " reached the block after slot " + std::to_string(slot) + ", expected slot " +
                            std::to_string(expect));
        }
        attempt = a;
        slot = s;
        sof = p.sof_cycle;
    }
    bench.note(what + ": clip frames at the block (attempt/slot)" + order);
}

// The first frame of a new attempt must not be captured while the reader still holds an old slot
void check_waits_for_reader(Bench& bench, const Processed& old, int source, const std::string& what)
{
    const int64_t start = bench.source_start(source);
    if (start < 0)
        bench.error(what + ": no start time kept for source frame " + std::to_string(source));
    else if (start + kReadOverlapCycles < int64_t(old.last_cycle))
        bench.error(what + ": source frame " + std::to_string(source) + ", first of the new attempt, began at core cycle " +
                    std::to_string(start) + ", while the block read " + tag_name(old.tag) + " until core cycle " +
                    std::to_string(old.last_cycle));
    else
        bench.note(what + ": source frame " + std::to_string(source) + " began " +
                   std::to_string(start - int64_t(old.last_cycle)) + " core cycles after the last pixel of " +
                   tag_name(old.tag));
}

void cex_new_attempt_overruns_reader(Bench& bench)
{
    const int first = start_recording(bench, 0);
    const size_t from = bench.processed();

    // Leave and enter clip record again while the block reads slot 0
    bench.run_until(
        [&] {
            return bench.block_in_frame() && bench.block_tag() == (bench.block_tag() & 0xFF00) &&
                   (bench.block_tag() >> 8) != 0 && bench.block_row() >= 20;
        },
        10 * kFramePs, "the block reading clip slot 0");
    const unsigned attempt = bench.block_tag() >> 8;
    const size_t reading = bench.processed();
    set_mode(bench, 0, 0);
    bench.run_for(20 * kUs);
    set_mode(bench, 2, 0);
    const uint64_t rewind = bench.core_cycle();
    const Store again = read_store(bench);
    const unsigned fresh = next_attempt(attempt);
    if (again.attempt != fresh || again.recorded != 0)
        bench.error("after leaving and entering clip record, STORE_STATUS reads " + describe(again) +
                    ", expected attempt " + std::to_string(fresh) + " with nothing recorded");

    // Check that the old slot is read whole and the new attempt waits for it
    const size_t old = wait_delivered(bench, attempt, 0, reading, 4 * kFramePs);
    const size_t zero = wait_delivered(bench, fresh, 0, old + 1, 20 * kFramePs);
    wait_delivered(bench, fresh, 1, zero + 1, 10 * kFramePs);
    const Processed old_frame = bench.processed_frames()[old];
    const Processed new_frame = bench.processed_frames()[zero];
    if (old_frame.source != first)
        bench.error("slot 0 of attempt " + std::to_string(attempt) + " held source frame " +
                    std::to_string(old_frame.source) + ", expected " + std::to_string(first));
    check_waits_for_reader(bench, old_frame, new_frame.source, "new attempt");
    check_replay(bench, from, {rewind}, "replay");
    bench.check_end();
}

void cex_lost_frame_restarts_recording(Bench& bench)
{
    const Geometry g = small_format();
    const int first = start_recording(bench, 0);
    const size_t from = bench.processed();
    const Store running = wait_store(bench, [](const Store& s) { return s.recorded >= 3; }, 10 * kFramePs,
                                     "three recorded slots");
    const Counts before = bench.read_counts();

    // Stop the video clock in the blanking after a recorded frame, about one line after its last row
    const int lost_after = bench.receiver().frame() + 1;
    bool back = false;
    bench.at_line(lost_after, int(g.height) - 1,
                  [&] { bench.after(4 * kUs, [&] { stop_video(bench, 60 * kUs, back); }); });
    bench.disturb("video loss planned", lost_after + 1);
    bench.run_until([&] { return back; }, 4 * kFramePs, "the video loss");
    if (bench.stored_source(unsigned(lost_after - first)) != lost_after)
        bench.error("source frame " + std::to_string(lost_after) + " was not recorded whole before the video loss");

    // Check that the loss restarts the recording
    bench.run_for(300 * kUs);
    const Store after = read_store(bench);
    bench.note("after the video loss: " + describe(after));
    if (after.attempt == running.attempt)
        bench.error("a video loss between recorded frames left attempt " + std::to_string(running.attempt) +
                    " running (" + describe(after) + ")");
    const Store done = wait_complete(bench, lost_after, "clip after the video loss");
    wait_delivered(bench, done.attempt, 1, from, 20 * kFramePs);
    check_replay(bench, from, {}, "replay");
    bench.check_video(before, 1, -1, "video loss between recorded frames");
    bench.check_end();
}

void cex_ring_writer_avoids_reader(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();

    // Slow the reader to a third, so that it holds its ring slot while two more frames are stored
    bench.note("clk_core slowed from 50 to 16.7 MHz");
    bench.set_period(kCore, 60000.0);
    for (int k = 0; k < 3; ++k)
        bench.wait_records(bench.frame_records() + 1, "a frame record with the slow core clock");
    const unsigned choices = bench.ring_choices_beside_reader();
    if (choices == 0)
        bench.error("no ring frame was stored while the reader held a ring slot other than the newest");
    else
        bench.note(std::to_string(choices) + " ring frame(s) stored while the reader held an older ring slot");
    bench.set_period(kCore, 20000.0);
    bench.check_video(before, 0, 0, "slow reader");
    bench.check_end();
}

void cex_new_attempt_ignores_request(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    idle_reader(bench);
    const size_t from = bench.processed();

    // Enter clip record while the reader waits with its request raised
    const int first = set_mode_mid_frame(bench, 2, 0);
    const Store started = wait_store(bench, [](const Store& s) { return s.recorded >= 1; }, 4 * kFramePs,
                                     "the first recorded slot");
    const int stored = bench.stored_source(0);
    if (stored != first)
        bench.error("slot 0 holds source frame " + std::to_string(stored) + ", expected " + std::to_string(first) +
                    ", the first frame start after MODE was written");
    wait_complete(bench, first - 1, "clip recorded with the reader waiting");
    wait_delivered(bench, started.attempt, 1, from, 10 * kFramePs);
    check_replay(bench, from, {}, "replay");
    bench.check_end();
}

void cex_stale_read_keeps_replay(Bench& bench)
{
    const int first = start_recording(bench, 0);
    const size_t from = bench.processed();
    const Store done = wait_complete(bench, first - 1, "recorded clip");

    // Change to clip replay while the block reads a slot past 0
    bench.run_until(
        [&] {
            const uint16_t tag = bench.block_tag();
            return bench.block_in_frame() && (tag >> 8) == done.attempt && (tag & 0xFF) >= 1 &&
                   bench.block_row() >= 20 && bench.block_row() < 200;
        },
        10 * kFramePs, "the block reading a clip slot past 0");
    const unsigned stale = bench.block_tag() & 0xFF;
    const size_t reading = bench.processed();
    bench.note("MODE changes to clip replay while the block reads slot " + std::to_string(stale));
    set_mode(bench, 3, 0);
    const uint64_t rewind = bench.core_cycle();

    // Check that the stale read finishes and the replay starts again from slot 0
    const size_t old = wait_delivered(bench, done.attempt, stale, reading, 4 * kFramePs);
    const size_t next = wait_next_clip(bench, old + 1, 4 * kFramePs, "the clip frame after the stale read");
    const uint16_t tag = bench.processed_frames()[next].tag;
    if (tag != (done.attempt << 8))
        bench.error("after the stale read of slot " + std::to_string(stale) + " the block received " + tag_name(tag) +
                    ", expected slot 0");
    wait_next_clip(bench, next + 1, 4 * kFramePs, "the second clip frame after the stale read");
    const Store replay = read_store(bench);
    if (replay.mode != 3 || !replay.complete || replay.attempt != done.attempt)
        bench.error("STORE_STATUS in clip replay reads " + describe(replay));
    check_replay(bench, from, {rewind}, "replay");
    bench.check_end();
}

void model_grant_crosses_abort(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    idle_reader(bench);
    const size_t from = bench.processed();
    const Counts before = bench.read_counts();

    // Cut the frame after slot 0 in its second row, about 13 lines after the reader takes slot 0
    bench.run_until([&] { return bench.receiver().row() == 100; }, 2 * kFramePs, "capture in row 100");
    const int first = bench.receiver().frame() + 1;
    const int aborted = first + 1;
    bench.receiver().corrupt_sav(aborted, 1, 0x0C);
    bench.disturb("sync error planned in row 1", aborted);
    set_mode(bench, 2, 0);
    const Store start = read_store(bench);
    const Store restart = wait_store(bench, [&](const Store& s) { return s.attempt != start.attempt; },
                                     4 * kFramePs, "a new attempt after the abort");
    if (restart.attempt != next_attempt(start.attempt))
        bench.error("attempt " + std::to_string(restart.attempt) + " after the abort, expected " +
                    std::to_string(next_attempt(start.attempt)));

    // Check that the granted frame is read whole, and that the new attempt waits for it
    const size_t old = wait_delivered(bench, start.attempt, 0, from, 4 * kFramePs);
    const size_t zero = wait_delivered(bench, restart.attempt, 0, old + 1, 10 * kFramePs);
    wait_delivered(bench, restart.attempt, 1, zero + 1, 10 * kFramePs);
    const Processed old_frame = bench.processed_frames()[old];
    const Processed new_frame = bench.processed_frames()[zero];
    if (old_frame.source != first)
        bench.error("slot 0 held source frame " + std::to_string(old_frame.source) + ", expected " +
                    std::to_string(first));
    const int64_t abort_row = bench.source_start(aborted);
    if (abort_row < 0 || int64_t(old_frame.sof_cycle) >= abort_row)
        bench.error("testbench: the block did not start slot 0 before source frame " + std::to_string(aborted) +
                    " began, so the grant did not come before the abort");
    else
        bench.note("the block started slot 0 " + std::to_string(abort_row - int64_t(old_frame.sof_cycle)) +
                   " core cycles before the aborted frame began");
    check_waits_for_reader(bench, old_frame, new_frame.source, "new attempt");
    check_replay(bench, from, {}, "replay");
    bench.check_video(before, 1 << 3, 1, "abort crossing a grant");
    bench.check_end();
}

void model_attempt_wrap_stale_done(Bench& bench)
{
    const double frame_ps = kFramePs;
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    const size_t from = bench.processed();
    bench.run_until([&] { return bench.receiver().row() == 100; }, 2 * frame_ps, "capture in row 100");
    const int held = bench.receiver().frame() + 1;
    set_mode(bench, 2, 0);
    const Store start = read_store(bench);

    // Step the attempt 255 times while the writer holds slot 0. Leave record for clip replay,
    // because idle mode would stop capture and abort the held frame.
    bench.run_until([&] { return bench.receiver().frame() == held && bench.receiver().row() == 5; }, 2 * frame_ps,
                    "capture in row 5 of the held frame");
    const Store holding = read_store(bench);
    if (!holding.writer || holding.recorded != 0)
        bench.error("STORE_STATUS reads " + describe(holding) + " in row 5 of the first recorded frame");
    // Queue five pairs at a time, so that the bridge reads several commands for each turn
    // of the FT600 bus, which waits for two beats of the FT600 clock. One pair at a time
    // takes about a line each, longer than the held frame.
    for (int k = 0; k < 255; k += 5) {
        std::vector<int> ids;
        for (int j = 0; j < 5; ++j) {
            ids.push_back(bench.issue_write(kMode, 3));
            ids.push_back(bench.issue_write(kMode, 2));
        }
        for (int id : ids) {
            const RegResult got = bench.finish(id);
            if (got.status != kStatusOk)
                bench.error("MODE write answered with status " + std::to_string(got.status));
        }
        if (k % 64 >= 59)
            bench.note(std::to_string(k + 5) + " mode changes, capture in row " + std::to_string(bench.receiver().row()));
    }
    const int64_t last_write = int64_t(bench.core_cycle());
    bench.disturb("255 mode changes", held);
    const Store wrapped = read_store(bench);
    bench.note("after 255 mode changes: " + describe(wrapped));
    if (bench.receiver().frame() != held)
        bench.error("testbench: the mode changes ended in source frame " + std::to_string(bench.receiver().frame()) +
                    ", after the held frame " + std::to_string(held));
    if (wrapped.attempt != start.attempt || !wrapped.writer)
        bench.error("after 255 mode changes STORE_STATUS reads " + describe(wrapped) + ", expected attempt " +
                    std::to_string(start.attempt) + " again with the writer holding its slot");

    // Check that the held frame does not count, and the recording starts after it
    const Store two = wait_store(bench, [](const Store& s) { return s.recorded >= 2; }, 5 * frame_ps,
                                 "two recorded slots");
    const int zero = bench.stored_source(0);
    const int one = bench.stored_source(1);
    if (zero <= held || one != zero + 1)
        bench.error("slots 0 and 1 hold source frames " + std::to_string(zero) + " and " + std::to_string(one) +
                    ", expected two consecutive frames after the held frame " + std::to_string(held));
    else if (bench.source_start(zero) <= last_write)
        bench.error("slot 0 holds source frame " + std::to_string(zero) + ", which began before the last MODE write");
    else
        bench.note("slots 0 and 1 hold source frames " + std::to_string(zero) + " and " + std::to_string(one) +
                   ", after the held frame " + std::to_string(held));
    const size_t index = wait_delivered(bench, two.attempt, 0, from, 3 * frame_ps);
    if (bench.processed_frames()[index].source != zero)
        bench.error("slot 0 reached the block as source frame " + std::to_string(bench.processed_frames()[index].source) +
                    ", expected " + std::to_string(zero));
    check_replay(bench, from, {}, "replay");
    bench.check_end();
}

void finding8_abort_at_clip_frame_7(Bench& bench)
{
    const Geometry g = small_format();
    const int first = start_recording(bench, 0);
    const size_t from = bench.processed();
    const Store start = wait_store(bench, [](const Store& s) { return s.recorded >= 1; }, 4 * kFramePs,
                                   "the first recorded slot");
    if (bench.stored_source(0) != first)
        bench.error("slot 0 holds source frame " + std::to_string(bench.stored_source(0)) + ", expected " +
                    std::to_string(first));

    // Cut frame 7 of the recording with an uncorrectable SAV
    const int aborted = first + 7;
    if (bench.receiver().frame() >= aborted)
        throw CaseStop("testbench: frame 7 of the recording has already started");
    const Counts before = bench.read_counts();
    bench.receiver().corrupt_sav(aborted, int(g.height / 2), 0x0C);
    bench.disturb("sync error planned in frame 7 of the clip", aborted);
    const Store seven = wait_store(bench, [&](const Store& s) { return s.recorded >= 7 || s.attempt != start.attempt; },
                                   10 * kFramePs, "seven recorded slots", 20 * kUs);
    if (seven.recorded != 7 || seven.attempt != start.attempt)
        bench.error("STORE_STATUS reads " + describe(seven) + " before frame 7, expected 7 slots of attempt " +
                    std::to_string(start.attempt));
    bench.run_until([&] { return bench.receiver().frame() > aborted; }, 3 * kFramePs, "the end of frame 7");
    const Store restart = read_store(bench);
    bench.note("after the abort: " + describe(restart));
    if (restart.attempt == start.attempt)
        bench.error("the abort of frame 7 left attempt " + std::to_string(start.attempt) + " running (" +
                    describe(restart) + ")");

    // Check that the clip completes only after 20 consecutive good frames of the new attempt
    const Store done = wait_complete(bench, aborted, "clip after the abort");
    if (done.attempt != restart.attempt)
        bench.error("the clip completed in attempt " + std::to_string(done.attempt) + ", expected " +
                    std::to_string(restart.attempt));
    wait_delivered(bench, done.attempt, 1, from, 20 * kFramePs);
    check_replay(bench, from, {}, "replay");
    bench.check_video(before, 1 << 3, 1, "abort at clip frame 7");
    bench.check_end();
}

void finding8_video_loss_with_replay(Bench& bench)
{
    const Geometry g = small_format();
    start_recording(bench, 0);
    const size_t from = bench.processed();
    const Store first = wait_store(bench, [](const Store& s) { return s.recorded >= 5; }, 10 * kFramePs,
                                   "five recorded slots");
    bench.run_until(
        [&] { return bench.block_in_frame() && (bench.block_tag() >> 8) == first.attempt && (bench.block_tag() & 0xFF) >= 1; },
        10 * kFramePs, "the replay past slot 0");
    const Counts before = bench.read_counts();

    // Lose the video in the blanking after a recorded frame and keep it out for 3 ms
    const int lost_after = bench.receiver().frame() + 1;
    bool back = false;
    bench.at_line(lost_after, int(g.height) - 1,
                  [&] { bench.after(4 * kUs, [&] { stop_video(bench, 3000 * kUs, back); }); });
    bench.disturb("video loss planned", lost_after + 1);
    bench.run_until([&] { return !bench.receiver().clock_running(); }, 4 * kFramePs, "the video loss");

    // Check that the recording restarts and the replay waits while the video is out
    bench.run_for(1500 * kUs);
    const Store out = read_store(bench);
    bench.note("video out: " + describe(out));
    if (out.attempt == first.attempt || out.recorded != 0)
        bench.error("STORE_STATUS reads " + describe(out) + " with the video out, expected a new attempt with nothing recorded");
    const uint64_t starts = bench.frame_starts();
    bench.run_until([&] { return back; }, 4 * kFramePs, "the video to return");
    if (bench.frame_starts() != starts)
        bench.error("the block started a frame while the video was out");

    // Check that the replay follows the new attempt from slot 0
    const Store second = wait_store(bench, [](const Store& s) { return s.recorded >= 2; }, 10 * kFramePs,
                                    "two recorded slots after the video returned");
    if (second.attempt != out.attempt)
        bench.error("attempt " + std::to_string(second.attempt) + " after the video returned, expected " +
                    std::to_string(out.attempt));
    if (bench.stored_source(0) <= lost_after)
        bench.error("slot 0 holds source frame " + std::to_string(bench.stored_source(0)) +
                    " after the video loss, expected one after frame " + std::to_string(lost_after));
    wait_delivered(bench, second.attempt, 0, from, 10 * kFramePs);

    // Lose it again inside a recorded frame
    const int cut = bench.receiver().frame() + 1;
    back = false;
    bench.at_line(cut, int(g.height / 2), [&] { stop_video(bench, 60 * kUs, back); });
    bench.disturb("video loss planned", cut);
    const Store third = wait_store(bench, [&](const Store& s) { return s.attempt != second.attempt; }, 4 * kFramePs,
                                   "a new attempt after the loss inside a frame");
    const Store done = wait_complete(bench, cut, "clip after the second video loss");
    if (done.attempt != third.attempt)
        bench.error("the clip completed in attempt " + std::to_string(done.attempt) + ", expected " +
                    std::to_string(third.attempt));
    wait_delivered(bench, done.attempt, 1, from, 20 * kFramePs);
    check_replay(bench, from, {}, "replay");
    bench.check_video(before, 1, -1, "video loss during recording");
    bench.check_end();
}

// A link loss cut, in words of a record that the host has received, counting its frame mark
struct LinkCut {
    unsigned depth;
    bool after_whole_record;
};

void usb_clock_loss(Bench& bench, const std::vector<LinkCut>& cuts)
{
    const int first_recorded = start_recording(bench, 0);
    const size_t from = bench.processed();
    const Store recording = wait_store(bench, [](const Store& s) { return s.recorded >= 4; }, 10 * kFramePs,
                                       "four recorded slots");
    const Counts before = bench.read_counts();
    const RegResult status = bench.read(kVideoStatus);
    const unsigned records = bench.frame_records();

    for (const LinkCut& cut : cuts) {
        // Let a record wait in the result FIFO until the block is in the middle of the next frame
        bench.wait_block_row(20, "the block in row 20");
        bench.set_polling(false);
        const uint64_t held_from = bench.frame_starts();
        bench.run_until([&] { return bench.frame_starts() > held_from && bench.block_in_frame() && bench.block_row() >= 90; },
                        4 * kFramePs, "the block in row 90 of the next frame");
        bench.set_result_words(1024, 4096);
        const uint64_t words_before = bench.host().words_to_host();
        bench.set_polling(true);

        // For a cut after a whole record, let r0 and the first record with its check word go by
        const uint64_t skip = cut.after_whole_record ? 1 + 43 : 0;
        bench.run_until([&] { return bench.host().words_to_host() - words_before > skip &&
                                     bench.partly_received_words() >= cut.depth; },
                        200 * kUs,
                        "the host " + std::to_string(cut.depth) + " words into a record" +
                            (cut.after_whole_record ? " after a whole one" : ""));

        // Stop clk_usb for 1 ms in the middle of a frame and of a record
        const uint64_t resets = bench.block_resets();
        const uint64_t sdram_restarts = bench.sdram_restarts();
        const uint64_t ref_resets = bench.ref_resets();
        const unsigned processed = bench.processed();
        bench.note("link loss with the block in row " + std::to_string(bench.block_row()) + " and " +
                   std::to_string(bench.partly_received_words()) + " words of a record received, " +
                   std::to_string(bench.host().words_to_host() - words_before) + " words since polling resumed");
        bench.stop_usb_link();
        bench.run_for(1000 * kUs);
        bench.start_usb_link();
        bench.run_until([&] { return bench.usb_link_up(); }, 100 * kUs, "the USB link to return");
        bench.resync("the link loss");

        // Check that only the USB link was reset
        bench.read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID after the link loss");
        bench.read_expect(kDomainStatus, 0x8, "DOMAIN_STATUS after the link loss");
        if (bench.block_resets() != resets)
            bench.error("the block was reset during the link loss");
        if (bench.sdram_restarts() != sdram_restarts)
            bench.error("the SDRAM controller was reset during the link loss");
        if (bench.ref_resets() != ref_resets)
            bench.error("the board reset was asserted during the link loss");
        if (bench.processed() == processed)
            bench.error("the frame in the block did not finish while the link was down");
        const RegResult status_after = bench.read(kVideoStatus);
        if (status_after.data != status.data)
            bench.error("VIDEO_STATUS went from " + hex(status.data) + " to " + hex(status_after.data) +
                        " over the link loss");
        const Store kept = read_store(bench);
        if (kept.attempt != recording.attempt || kept.recorded < recording.recorded)
            bench.error("STORE_STATUS reads " + describe(kept) + " after the link loss, expected attempt " +
                        std::to_string(recording.attempt) + " with at least " +
                        std::to_string(recording.recorded) + " slots recorded");
        bench.note("after the link loss: " + describe(kept));
    }

    // Check that the clip completes in the same attempt and that records keep coming
    const Store done = wait_complete(bench, first_recorded - 1, "clip after the link loss");
    if (done.attempt != recording.attempt)
        bench.error("the clip completed in attempt " + std::to_string(done.attempt) + ", expected " +
                    std::to_string(recording.attempt));
    bench.wait_records(bench.frame_records() + 3, "three more frame records after the link loss");
    if (bench.frame_records() <= records)
        bench.error("no frame record reached the host after the link loss");
    if (bench.link_losses() != cuts.size())
        bench.error(std::to_string(bench.link_losses()) + " partly received records given up at " +
                    std::to_string(cuts.size()) + " link losses, expected one each");
    bench.note(std::to_string(bench.link_losses()) + " partly received record(s) given up at the link losses");
    check_replay(bench, from, {}, "replay");
    bench.check_video(before, 0, 0, "USB link loss");
    bench.check_registers();
    bench.check_end();
}

// Cut at the first word, the middle and the last body word of a 20-word map record, and at the
// frame word of the record after a whole one
void usb_clock_loss_record_tail(Bench& bench)
{
    usb_clock_loss(bench, {{1, false}, {21, false}, {41, false}, {2, true}});
}

void full_hd(Bench& bench)
{
    const Geometry g = full_size();
    const auto start = std::chrono::steady_clock::now();
    bench.bring_up(g);
    bench.wait_records(1, "the first 1920 x 1080 frame record");

    // Measure the SDRAM bus over one steady processed frame
    const uint64_t data_start = bench.sdram().data_edges();
    const uint64_t sdram_start = bench.cycles(kSdram);
    bench.wait_records(2, "the second 1920 x 1080 frame record");
    const uint64_t data = bench.sdram().data_edges() - data_start;
    const uint64_t edges = bench.cycles(kSdram) - sdram_start;
    bench.check_end();

    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    const auto& frames = bench.processed_frames();
    std::printf("  full-size figures\n");
    for (const Processed& p : frames)
        std::printf("    source frame %d: %llu core cycles from first to last pixel\n", p.source,
                    static_cast<unsigned long long>(p.last_cycle - p.sof_cycle));
    if (!frames.empty()) {
        const uint64_t cycles = frames.back().last_cycle - frames.back().sof_cycle + bench.record_delay();
        std::printf("    core cycles per processed frame, first pixel to first record: %llu (last pixel to first "
                    "record %llu)\n",
                    static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(bench.record_delay()));
        std::printf("    implied processed rate at 50 MHz: %.2f frames/s, target 20\n", 50e6 / double(cycles));
        if (50e6 / double(cycles) < 20.0)
            bench.error("processed frame rate " + std::to_string(50e6 / double(cycles)) + " frames/s, below 20");
    }
    if (frames.size() >= 2)
        std::printf("    frame start to frame start at the block: %llu core cycles\n",
                    static_cast<unsigned long long>(frames.back().sof_cycle - frames[frames.size() - 2].sof_cycle));
    std::printf("    SDRAM data cycles %llu of %llu clk_sdram cycles between the two frame records, occupancy %.1f%%\n",
                static_cast<unsigned long long>(data), static_cast<unsigned long long>(edges),
                100.0 * double(data) / double(edges));
    std::printf("    records equal to the model: %zu, %u frame records and %u map records\n",
                bench.matched_records().size(), bench.restarts_checked(true) + bench.restarts_checked(false),
                bench.map_records_checked());
    std::printf("    restart flags as derived: set in %u frame(s), clear in %u; largest persistence count %u\n",
                bench.restarts_checked(true), bench.restarts_checked(false), bench.largest_count());
    std::printf("    simulated %.3f ms, wall time %.0f s\n", bench.now_ps() / 1e9, wall);
}

using Case = CaseEntry;

const std::vector<Case>& cases()
{
    static std::vector<Case> table = {
        {"smoke", smoke, true},
        {"stalls", stalls, true},
        {"drift", drift, true},
        {"sync_error", [](Bench& b) { fault_case(b, "sync_error"); }, true},
        {"line_length", [](Bench& b) { fault_case(b, "line_length"); }, true},
        {"clock_stop", [](Bench& b) { fault_case(b, "clock_stop"); }, true},
        {"clock_wrong_rate", [](Bench& b) { fault_case(b, "clock_wrong_rate"); }, true},
        {"receiver_lock_drop", [](Bench& b) { fault_case(b, "receiver_lock_drop"); }, true},
        {"core_reset_mid_frame", core_reset_mid_frame, true},
        {"sdram_reset_mid_frame", sdram_reset_mid_frame, true},
        {"core_reset_mid_record", core_reset_mid_record, true},
        {"core_reset_at_record_start", [](Bench& b) { core_reset_at_record_edge(b, false); }, true},
        {"core_reset_at_record_end", [](Bench& b) { core_reset_at_record_edge(b, true); }, true},
        {"sdram_reset_keeps_mode", sdram_reset_keeps_mode, true},
        {"table_load_spans_frame", table_load_spans_frame, true},
        {"first_cycle_access", first_cycle_access, true},
        {"clip_record_replay", clip_record_replay, true},
        {"cex_new_attempt_overruns_reader", cex_new_attempt_overruns_reader, true},
        {"cex_lost_frame_restarts_recording", cex_lost_frame_restarts_recording, true},
        {"cex_ring_writer_avoids_reader", cex_ring_writer_avoids_reader, true},
        {"cex_new_attempt_ignores_request", cex_new_attempt_ignores_request, true},
        {"cex_stale_read_keeps_replay", cex_stale_read_keeps_replay, true},
        {"model_grant_crosses_abort", model_grant_crosses_abort, true},
        {"model_attempt_wrap_stale_done", model_attempt_wrap_stale_done, true},
        {"finding8_abort_at_clip_frame_7", finding8_abort_at_clip_frame_7, true},
        {"finding8_video_loss_with_replay", finding8_video_loss_with_replay, true},
        // Vary the cut with the seed between a lone frame mark and 26 words into a record
        {"usb_clock_loss", [](Bench& b) { usb_clock_loss(b, {{unsigned(1 + (b.options().seed + 4) % 27), false}}); }, true},
        {"usb_clock_loss_record_tail", usb_clock_loss_record_tail, true},
        {"full_hd", full_hd, false},
    };
    static const bool merged = [] {
        for (const Case& c : registered_cases())
            table.push_back(c);
        return true;
    }();
    (void)merged;
    return table;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    std::vector<std::string> selected;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--list") {
            for (const Case& c : cases())
                std::printf("%s%s\n", c.name, c.ci ? "" : " (outside CI)");
            return 0;
        } else if (arg == "--seed" && i + 1 < argc) {
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (arg == "--plant" && i + 1 < argc) {
            options.plant = argv[++i];
        } else if (arg == "--coverage" && i + 1 < argc) {
            options.coverage_file = argv[++i];
        } else if (arg == "--pipe-in" && i + 1 < argc) {
            options.pipe_in = argv[++i];
        } else if (arg == "--pipe-out" && i + 1 < argc) {
            options.pipe_out = argv[++i];
        } else if (arg == "--usb-cycle-limit" && i + 1 < argc) {
            options.usb_cycle_limit = std::strtoull(argv[++i], nullptr, 0);
        } else if (arg == "--block-read-fault" && i + 1 < argc) {
            options.block_read_fault_slot = int(std::strtol(argv[++i], nullptr, 0));
        } else if (arg == "--records-out" && i + 1 < argc) {
            options.records_out = argv[++i];
        } else if (arg == "--poll-us" && i + 1 < argc) {
            options.poll_us = std::strtod(argv[++i], nullptr);
        } else if (arg == "--load-tables") {
            options.load_tables = true;
        } else if (arg == "--quiet") {
            options.quiet = true;
        } else if (arg.rfind("+verilator", 0) == 0) {
            continue;
        } else if (arg[0] == '-') {
            std::fprintf(stderr, "top_tb: unknown option %s\n", arg.c_str());
            return 2;
        } else {
            selected.push_back(arg);
        }
    }
    if (selected.empty())
        for (const Case& c : cases())
            if (c.ci)
                selected.push_back(c.name);

    int passed = 0, failed = 0;
    for (const std::string& name : selected) {
        const Case* found = nullptr;
        for (const Case& c : cases())
            if (name == c.name)
                found = &c;
        if (!found) {
            std::printf("case %s: unknown, counted as failed\n", name.c_str());
            ++failed;
            continue;
        }

        std::printf("case %s (seed %llu%s)\n", name.c_str(), static_cast<unsigned long long>(options.seed),
                    options.plant.empty() ? "" : (", planted " + options.plant).c_str());
        std::fflush(stdout);
        const auto start = std::chrono::steady_clock::now();
        Bench bench(options);
        bool stopped = false;
        try {
            found->run(bench);
        } catch (const CaseStop& stop) {
            std::printf("    case stopped: %s\n", stop.what());
            stopped = true;
        } catch (const std::exception& problem) {
            std::printf("    case stopped by an exception: %s\n", problem.what());
            stopped = true;
        }
        bench.finish_coverage();
        const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        const bool ok = bench.errors() == 0 && !stopped;
        std::printf("%s %s: %d failure(s), %.2f ms simulated, %.0f s\n", ok ? "PASS" : "FAIL", name.c_str(),
                    bench.errors(), bench.now_ps() / 1e9, wall);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
