// FT600 clock glitch and mid-command reset cases

#include <algorithm>
#include <cstdio>
#include <functional>
#include <iterator>
#include <string>
#include <vector>

#include "Vbvm_fpga.h"
#include "bench.h"
#include "bvm/regs.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;
constexpr double kHostTimeoutPs = 30 * kUs;
constexpr unsigned kStops[] = {3, 5, 20};

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

// Read a register past the testbench's model, for a value that the model cannot know
uint32_t raw_read(Bench& bench, uint16_t addr, const std::string& what)
{
    const int id = bench.host().reg_read(addr);
    bench.run_until([&] { return bench.host().done(id); }, 200 * kUs, what);
    const bvm_tb::Response& response = bench.host().response(id);
    if (response.status != kStatusOk)
        bench.error(what + " answered with status " + std::to_string(response.status));
    return response.data.empty() ? 0 : response.data[0];
}

// Keep RXF# low while the FT600 holds words, so that the cuts can be aimed at a word
void steady_host(Bench& bench)
{
    bvm_tb::Ft600Config steady;
    steady.seed = uint32_t(bench.options().seed);
    steady.txe_busy_percent = 10;
    bench.configure_host(steady);
}

void usual_host(Bench& bench)
{
    bvm_tb::Ft600Config usual;
    usual.seed = uint32_t(bench.options().seed);
    usual.txe_busy_percent = 10;
    usual.rxf_gap_percent = 10;
    bench.configure_host(usual);
}

void wait_host_idle(Bench& bench, const std::string& what)
{
    bench.run_until([&] { return bench.host().idle(); }, 400 * kUs, "the host idle " + what);
}

// Stop the FT600 clock while the bridge reads six queued REG_WRITEs to PROBE_SELECT. Each write
// that was made must be one of the six, and the writes answered must be the first ones.
void usb_glitch_commands(Bench& bench)
{
    const unsigned taken_before_stop[] = {6, 9, 14};

    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    Vbvm_fpga* design = bench.design();

    for (size_t g = 0; g < std::size(kStops); ++g) {
        const unsigned stop = kStops[g];
        const std::string name = "the " + std::to_string(stop) + "-cycle stop in a batch of writes";
        bench.set_polling(false);
        wait_host_idle(bench, "before " + name);
        steady_host(bench);
        const uint32_t old = bench.read(bvm::reg::kProbeSelect).data;
        const unsigned records = bench.frame_records();

        // Queue the writes at once, past the testbench's model
        std::vector<uint32_t> values;
        std::vector<int> ids;
        for (unsigned i = 0; i < 6; ++i) {
            values.push_back(0xC0DE0000u | uint32_t(stop) << 8 | (i + 1));
            ids.push_back(bench.host().reg_write(bvm::reg::kProbeSelect, values.back()));
        }
        const size_t batch = bench.host().queued_words();

        // Stop the clock with RD# low, so that the bridge sees the frozen word again in every cycle
        run_to_ft600_edge(
            bench,
            [&] {
                return bench.host().queued_words() + taken_before_stop[g] <= batch && design->usb_rd_n == 0 &&
                       design->usb_rxf_n == 0;
            },
            "word " + std::to_string(taken_before_stop[g]) + " of the batch read");
        bench.note("FT600 clock stops with " + std::to_string(batch - bench.host().queued_words()) + " of " +
                   std::to_string(batch) + " words read and RD# low");
        const uint64_t resets = bench.link_resets();
        bench.pause_ft600_clock(stop);
        bench.run_for(kHostTimeoutPs);
        if (bench.link_resets() == resets)
            bench.error("no USB link reset after " + name);

        // Writes are served in order, so the answered ones come first
        int last_answered = -1;
        for (size_t i = 0; i < ids.size(); ++i) {
            if (!bench.host().done(ids[i]))
                continue;
            if (int(i) != last_answered + 1)
                bench.error("write " + std::to_string(i) + " of the batch answered after an unanswered one");
            if (bench.host().response(ids[i]).status != kStatusOk)
                bench.error("write " + std::to_string(i) + " of the batch answered with status " +
                            std::to_string(bench.host().response(ids[i]).status));
            last_answered = int(i);
        }
        bench.resync(name);

        // Check that PROBE_SELECT holds a value the host wrote, no older than the last write answered
        const uint32_t now = raw_read(bench, bvm::reg::kProbeSelect, "PROBE_SELECT after " + name);
        bool written = last_answered < 0 && now == old;
        for (size_t i = size_t(std::max(last_answered, 0)); i < values.size(); ++i)
            written = written || now == values[i];
        if (!written)
            bench.error("PROBE_SELECT reads " + hex(now) + " after " + name + ", which the host never wrote there" +
                        (last_answered < 0 ? "" : " after write " + std::to_string(last_answered)));
        bench.note(std::to_string(last_answered + 1) + " write(s) answered, PROBE_SELECT reads " + hex(now));

        // Write the last value again through the testbench, so that its model follows
        bench.write_ok(bvm::reg::kProbeSelect, values.back());
        usual_host(bench);
        bench.set_polling(true);
        bench.wait_records(records + 1, "a frame record after " + name);
    }
    bench.check_registers();
    bench.check_end();
}

enum class CutPoint { RecordEnd, FirstWord, Body, Tail };

// Hold results back until the block is in the middle of the next frame, so that a whole frame's records wait
void queue_records(Bench& bench)
{
    bench.wait_block_row(20, "the block in row 20");
    bench.set_polling(false);
    const uint64_t held_from = bench.frame_starts();
    const Geometry& g = bench.geometry();
    bench.run_until([&] { return bench.frame_starts() > held_from && bench.block_in_frame() && bench.block_row() >= 90; },
                    4 * 1e12 / 148.5e6 * g.line_total * g.frame_lines, "the block in row 90 of the next frame");
}

// Stop the FT600 clock for a few cycles around a record's first word, in its body and near its end,
// while the bridge sends a RESULT_READ. The next RESULT_READ must send the cut record again whole, the
// host must keep it once, and every later record must match the model.
void usb_glitch_records(Bench& bench, const std::vector<unsigned>& stops)
{
    struct Cut {
        CutPoint point;
        const char* name;
    };
    const Cut cuts[] = {{CutPoint::RecordEnd, "record end"}, {CutPoint::FirstWord, "first word"},
                        {CutPoint::Body, "record body"}, {CutPoint::Tail, "record tail"}};

    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    unsigned inside = 0;

    for (unsigned stop : stops) {
        for (const Cut& cut : cuts) {
            const std::string name = "the " + std::to_string(stop) + "-cycle stop at the " + cut.name;
            queue_records(bench);
            steady_host(bench);
            bench.set_result_words(1024, 4096);
            bench.set_polling(true);
            const unsigned records = bench.frame_records();

            // Find the cut point from the words the host has counted
            unsigned ends = 0, last_partial = 0;
            uint64_t last_words = bench.host().words_to_host();
            auto at_cut = [&] {
                const uint64_t words = bench.host().words_to_host();
                if (words == last_words)
                    return false;
                last_words = words;
                const unsigned partial = bench.partly_received_words();
                if (last_partial >= 2 && partial == 0)
                    ++ends;
                last_partial = partial;
                switch (cut.point) {
                case CutPoint::RecordEnd: return ends >= 1 && partial == 0 && bench.design()->usb_txe_n == 0;
                case CutPoint::FirstWord: return partial == 1;
                case CutPoint::Body: return partial == 21;
                case CutPoint::Tail: return partial == 38;
                }
                return false;
            };
            bench.run_until(at_cut, 6000 * kUs, name);

            const uint64_t resets = bench.link_resets();
            const unsigned losses = bench.link_losses();
            const unsigned resends = bench.link_resends();
            bench.pause_ft600_clock(stop);
            bench.run_for(kHostTimeoutPs);
            if (bench.link_resets() == resets)
                bench.error("no USB link reset after " + name);
            bench.resync(name);
            usual_host(bench);

            // Check the cut record against the link-loss table once the next record is in
            bench.wait_records(records + 2, "two frame records after " + name);
            if (bench.link_losses() != losses) {
                ++inside;
                if (bench.link_resends() == resends)
                    bench.error("the record cut by " + name + " did not come again whole");
            } else if (cut.point != CutPoint::RecordEnd) {
                bench.error(name + " cut no record");
            }
        }
    }

    bench.note(std::to_string(inside) + " record(s) cut: " + std::to_string(bench.link_resends()) +
               " sent again whole, " + std::to_string(bench.link_records_lost()) + " lost");
    if (bench.link_resends() != inside || bench.link_records_lost() != 0)
        bench.error("not every cut record was sent again whole and received once");
    bench.check_registers();
    bench.check_end();
}

// Send a REG_WRITE and cut it once the FT600 has given the bridge two of its five words, check word included
int cut_write(Bench& bench, uint16_t addr, uint32_t value, bool by_button, const std::string& name)
{
    wait_host_idle(bench, "before " + name);
    const int id = bench.host().reg_write(addr, value);
    Vbvm_fpga* design = bench.design();

    // The button stops the FT600 model at once, while the bridge's registered RD# still takes a word
    // in the edge after a lock drop
    if (by_button) {
        run_to_ft600_edge(bench, [&] { return bench.host().queued_words() == 3; }, "two words read before " + name);
        bench.set_btn(true);
    } else {
        run_to_ft600_edge(
            bench, [&] { return bench.host().queued_words() == 4 && design->usb_rd_n == 0 && design->usb_rxf_n == 0; },
            "one word read and RD# low before " + name);
        bench.set_pll_usb_lock(false);
    }
    bench.run_for(2 * kUs);
    if (bench.host().queued_words() != 3)
        bench.error("testbench: " + name + " left " + std::to_string(bench.host().queued_words()) +
                    " words of the write in the FT600, expected 3");
    return id;
}

// The design review's L6 case and one on PROBE_SELECT, each cut after two words by a USB PLL
// lock loss with the FT600 clock running
void usb_lock_loss_mid_command(Bench& bench)
{
    struct Write {
        uint16_t addr;
        uint32_t value;
        uint16_t then_read;
    };
    const Write writes[] = {{bvm::reg::kDroppedPixels, 0x00102001, bvm::reg::kStatus},
                            {bvm::reg::kProbeSelect, 0x00342001, bvm::reg::kProbeSelect}};

    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");

    for (const Write& write : writes) {
        const std::string name = "the lock loss in a write of " + hex(write.value) + " to " + hex(write.addr);
        bench.set_polling(false);
        steady_host(bench);
        const uint32_t old = bench.read(write.addr).data;
        const unsigned records = bench.frame_records();
        const uint64_t resets = bench.link_resets();
        const int id = cut_write(bench, write.addr, write.value, false, name);
        bench.set_pll_usb_lock(true);
        bench.run_for(kHostTimeoutPs);
        if (bench.link_resets() == resets)
            bench.error("no USB link reset at " + name);
        if (bench.host().done(id))
            bench.error("the write cut by " + name + " was answered");
        bench.resync(name, id);

        // Check the register the write named, and the one that its data words name. The resync's probe sent the
        // cut write again, so PROBE_SELECT must hold it.
        const uint32_t now = raw_read(bench, write.addr, "register " + hex(write.addr) + " after " + name);
        if (write.addr == bvm::reg::kProbeSelect && now != write.value)
            bench.error("PROBE_SELECT reads " + hex(now) + " after " + name + " and the resend of the write, expected " +
                        hex(write.value));
        if (now == write.value)
            bench.write_ok(write.addr, write.value);
        bench.read(write.then_read);
        bench.note(name + ": register reads " + hex(now) + ", was " + hex(old));

        usual_host(bench);
        bench.set_polling(true);
        bench.wait_records(records + 2, "two frame records after " + name);
    }
    bench.check_registers();
    bench.check_end();
}

// A board reset in a REG_WRITE after two of its words, then the host procedure and a fresh start
void usb_board_reset_mid_command(Bench& bench)
{
    const Geometry geometry{};
    bench.bring_up(geometry);
    bench.wait_records(2, "two frame records");
    bench.set_polling(false);
    steady_host(bench);
    const unsigned records = bench.frame_records();

    const std::string name = "the board reset in a write to PROBE_SELECT";
    const int id = cut_write(bench, bvm::reg::kProbeSelect, 0x00342001, true, name);
    bench.run_for(10 * kUs);
    bench.set_btn(false);
    bench.disturb("board reset");
    bench.resync(name, id);

    // Check that nothing of the cut write ran after the reset but its resend, which the board reset's clear copy
    // lets the bridge make, then start afresh
    bench.wait_domains(name);
    const uint32_t now = raw_read(bench, bvm::reg::kProbeSelect, "PROBE_SELECT after " + name);
    if (now != 0x00342001)
        bench.error("PROBE_SELECT reads " + hex(now) + " after " + name + " and the resend of the write, expected " +
                    "0x00342001");
    bench.write_ok(bvm::reg::kProbeSelect, 0x00342001);
    bench.read_expect(kMode, 0, "MODE after " + name);
    bench.write_ok(kVideoFormat, geometry.height << 16 | geometry.width);
    bench.write_ok(kVideoTiming, geometry.frame_lines << 16 | geometry.line_total);
    bvm::Params params;
    params.width = geometry.width;
    params.height = geometry.height;
    bench.program_block(params, bench.options().load_tables);
    bench.write_ok(kMode, 1);
    usual_host(bench);
    bench.set_polling(true);
    bench.wait_records(records + 2, "two frame records after " + name);
    bench.check_registers();
    bench.check_end();
}

}  // namespace

static top::RegisterCase reg_glitch_commands("usb_glitch_commands", usb_glitch_commands, true);
// A stop of 20 cycles is caught while the clock is stopped, and one of 3 or 5 cycles after it has run again
static top::RegisterCase reg_glitch_records_short("usb_glitch_records_short",
                                                  [](Bench& bench) { usb_glitch_records(bench, {3, 5}); }, true);
static top::RegisterCase reg_glitch_records_long("usb_glitch_records_long",
                                                 [](Bench& bench) { usb_glitch_records(bench, {20}); }, true);
static top::RegisterCase reg_lock_loss_command("usb_lock_loss_mid_command", usb_lock_loss_mid_command, true);
static top::RegisterCase reg_board_reset_command("usb_board_reset_mid_command", usb_board_reset_mid_command, true);
