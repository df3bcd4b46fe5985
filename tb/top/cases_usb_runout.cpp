// FT600 clock run-out cases

#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "Vbvm_fpga.h"
#include "bench.h"
#include "bvm/regs.h"
#include "verilated.h"
#include "verilated_syms.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;
constexpr double kRunOutPs = 20 * kUs;
constexpr double kOutagePs = 60 * kUs;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%x", value);
    return text;
}

enum class CutPoint { FirstWord, Middle, LastBodyWord, AfterRecord, NextFrameWord, CommandWord, CommandTaken };

struct RunOutCut {
    CutPoint point;
    bool lock_drops;
    const char* name;
};

// Public signals of the USB bridge and the FT600 clock monitor
struct LinkProbe {
    const uint8_t* link_reset = nullptr;
    const uint8_t* board_reset = nullptr;
    const uint8_t* request = nullptr;
    const uint8_t* clock_running = nullptr;
    const uint8_t* divider = nullptr;
};

LinkProbe find_link_probe(Bench& bench)
{
    LinkProbe probe;
    const VerilatedScopeNameMap* scopes = bench.context()->scopeNameMap();
    if (!scopes)
        return probe;
    auto bit = [](const VerilatedScope* scope, const char* name) -> const uint8_t* {
        VerilatedVar* var = scope->varFind(name);
        return var ? static_cast<const uint8_t*>(var->datap()) : nullptr;
    };
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        if (scope->varFind("rst_usb") && scope->varFind("rst_board") && scope->varFind("reg_req")) {
            probe.link_reset = bit(scope, "rst_usb");
            probe.board_reset = bit(scope, "rst_board");
            probe.request = bit(scope, "reg_req");
        }
        if (scope->varFind("usb_clock_running") && !scope->varFind("pll_usb_lock")) {
            probe.clock_running = bit(scope, "usb_clock_running");
            probe.divider = bit(scope, "divider");
        }
    }
    return probe;
}

// What the watcher saw between a cut and the link's return
struct LinkWatch {
    bool link_reset = false;
    bool board_reset = false;
    bool clock_lost = false;
    unsigned requests = 0;
    bool request_last = false;
};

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

// Stop the FT600 clock at a record word chosen by the cut. The host counts its own words, and a record
// boundary is where its part of a record falls back to zero. The cuts at a first word and at a record end
// wait for a step of the clock monitor's divider, so that a beat is still on its way to clk_usb when the
// bridge takes the word or the next record's first word. That beat alone must not confirm it.
void run_to_record_cut(Bench& bench, const RunOutCut& cut, const LinkProbe& probe)
{
    bench.set_result_words(1024, 4096);
    const uint64_t words_before = bench.host().words_to_host();
    bench.set_polling(true);

    unsigned ends = 0;
    unsigned last_partial = 0;
    uint64_t last_words = words_before;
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
        case CutPoint::FirstWord: return partial == 1 && (*probe.divider & 7) <= 1;
        case CutPoint::Middle: return partial == 21;
        case CutPoint::LastBodyWord: return partial == 41;
        case CutPoint::AfterRecord:
            return ends >= 1 && partial == 0 && bench.design()->usb_txe_n == 0 && (*probe.divider & 7) == 0;
        case CutPoint::NextFrameWord: return ends >= 1 && partial == 2;
        default: return false;
        }
    };
    bench.run_until(at_cut, 6000 * kUs, std::string("the ") + cut.name + " cut");
    bench.note(std::string("FT600 clock stops at the ") + cut.name + " cut, " +
               std::to_string(bench.partly_received_words()) + " words of a record received, TXE# " +
               (bench.design()->usb_txe_n ? "high" : "low") + ", divider " + std::to_string(*probe.divider & 15));
    bench.stop_ft600_clock();
}

// Stop the FT600 clock with RXF# low and a register write's command word on the data pins
uint32_t run_to_command_cut(Bench& bench, uint32_t& written)
{
    bench.run_until([&] { return bench.host().idle(); }, 400 * kUs, "the host idle before the command cut");
    const RegResult before = bench.read(bvm::reg::kProbeSelect);
    if (before.status != kStatusOk)
        bench.error("PROBE_SELECT read answered with status " + std::to_string(before.status));
    written = before.data ^ 1;

    // Send the write past the testbench's register mirror, because it must never execute
    const int id = bench.host().reg_write(bvm::reg::kProbeSelect, written);
    const uint16_t command = uint16_t(2 << 12 | bench.host().response(id).tag);
    Vbvm_fpga* design = bench.design();
    bench.run_until(
        [&] {
            return design->usb_rxf_n == 0 && design->usb_oe_n == 0 && design->usb_data_i == command &&
                   bench.host().queued_words() == 5;
        },
        400 * kUs, "the command word on the data pins with RXF# low");
    bench.note("FT600 clock stops with RXF# low and command word " + hex(command) + " on the data pins");
    bench.stop_ft600_clock();
    return before.data;
}

// Stop the FT600 clock on the edge that took a register write's last word, just as the clock
// monitor's divider steps, so that a beat is still on its way to clk_usb. That beat must not
// count the write as confirmed.
uint32_t run_to_taken_command(Bench& bench, const LinkProbe& probe, uint32_t& written)
{
    bvm_tb::Ft600Config steady;
    steady.seed = uint32_t(bench.options().seed);
    steady.txe_busy_percent = 10;
    bench.configure_host(steady);
    bench.run_until([&] { return bench.host().idle(); }, 400 * kUs, "the host idle before the command cut");
    const RegResult before = bench.read(bvm::reg::kProbeSelect);
    written = before.data ^ 1;

    // Time a write of the same value from the release of its last word at a divider step to
    // the edge that takes that word. The bridge starts to read only two beats after OE# falls,
    // so the start of a command is tied to the beats and cannot be timed by its issue. The
    // FT600 model therefore holds the last word back (RXF# high) while the bridge stays in
    // reading, and releases it at the chosen divider phase.
    run_to_ft600_edge(bench, [&] { return bench.host().idle(); }, "the host idle");
    const int trial = bench.issue_write(bvm::reg::kProbeSelect, before.data);
    run_to_ft600_edge(bench, [&] { return bench.host().queued_words() == 1; }, "the trial write's last word");
    bench.host().hold_commands(true);
    run_to_ft600_edge(bench, [&] { return (*probe.divider & 7) == 0; }, "a divider step");
    bench.host().hold_commands(false);
    run_to_ft600_edge(bench, [&] { return bench.host().queued_words() == 0; }, "the trial write taken");
    const unsigned taken = *probe.divider & 7;
    bench.finish(trial);

    // Send the real write so that its last word is taken at a divider step
    bench.host().reg_write(bvm::reg::kProbeSelect, written);
    run_to_ft600_edge(bench, [&] { return bench.host().queued_words() == 1; }, "the write's last word");
    bench.host().hold_commands(true);
    run_to_ft600_edge(bench, [&] { return (*probe.divider & 7) == (8 - taken) % 8; }, "the divider phase");
    bench.host().hold_commands(false);
    run_to_ft600_edge(bench, [&] { return bench.host().queued_words() == 0; }, "the write taken");
    if ((*probe.divider & 7) != 0)
        bench.error("testbench: the write's last word was taken at divider phase " +
                    std::to_string(*probe.divider & 7) + ", not at a step");
    bench.note("FT600 clock stops on the edge that took a register write's last word, divider " +
               std::to_string(*probe.divider & 15));
    bench.stop_ft600_clock();

    bvm_tb::Ft600Config usual = steady;
    usual.rxf_gap_percent = 10;
    bench.configure_host(usual);
    return before.data;
}

void usb_clock_runout(Bench& bench)
{
    const std::vector<RunOutCut> cuts = {
        {CutPoint::FirstWord, true, "first word"},
        {CutPoint::Middle, true, "middle"},
        {CutPoint::LastBodyWord, true, "last body word"},
        {CutPoint::AfterRecord, true, "record end with TXE# low"},
        {CutPoint::NextFrameWord, true, "frame word of the next record"},
        {CutPoint::CommandWord, true, "frozen command word"},
        {CutPoint::CommandTaken, true, "command taken as the clock stops"},
        {CutPoint::AfterRecord, false, "record end with TXE# low and the lock kept"},
    };

    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();
    const LinkProbe probe = find_link_probe(bench);
    if (!probe.link_reset || !probe.board_reset || !probe.request || !probe.clock_running || !probe.divider) {
        bench.error("USB bridge or FT600 clock monitor probe not found: build with tb/top/probe.vlt");
        throw CaseStop("no link probe");
    }

    LinkWatch watch;
    bool watching = false;
    bench.on_core_edge([&] {
        if (!watching || !probe.link_reset)
            return;
        watch.link_reset = watch.link_reset || *probe.link_reset;
        watch.board_reset = watch.board_reset || *probe.board_reset;
        watch.clock_lost = watch.clock_lost || !*probe.clock_running;
        if (*probe.request && !watch.request_last)
            ++watch.requests;
        watch.request_last = *probe.request;
    });

    unsigned cut_records = 0;
    for (const RunOutCut& cut : cuts) {
        const uint64_t resets = bench.block_resets();
        const uint64_t sdram_restarts = bench.sdram_restarts();
        const uint64_t ref_resets = bench.ref_resets();
        const unsigned losses = bench.link_losses();
        const unsigned records = bench.frame_records();

        // Stop the FT600 clock, and let clk_usb run on from the PLL
        uint32_t kept = 0, written = 0;
        if (cut.point == CutPoint::CommandWord) {
            bench.set_polling(false);
            kept = run_to_command_cut(bench, written);
        } else if (cut.point == CutPoint::CommandTaken) {
            bench.set_polling(false);
            kept = run_to_taken_command(bench, probe, written);
        } else {
            queue_records(bench);
            run_to_record_cut(bench, cut, probe);
        }
        watch = LinkWatch();
        watching = true;
        bench.run_for(kRunOutPs);
        if (!watch.link_reset)
            bench.error("the USB link was not reset " + std::to_string(int(kRunOutPs / kUs)) +
                        " us after the FT600 clock stopped at the " + cut.name + " cut");

        // Drop the PLL lock and stop clk_usb, or keep both so that only the clock monitor holds the link
        if (cut.lock_drops)
            bench.stop_usb_pll();
        bench.run_for(kOutagePs);
        bench.start_usb_link();
        bench.run_until([&] { return bench.usb_link_up(); }, 100 * kUs, "the host to start again");
        watching = false;
        bench.resync(std::string("the ") + cut.name + " cut");
        bench.read_expect(kFpgaId, kFpgaIdValue, std::string("FPGA_ID after the ") + cut.name + " cut");

        // Check that the link alone was reset and that nothing of a frozen command ran
        bench.read_expect(kDomainStatus, 0x8, std::string("DOMAIN_STATUS after the ") + cut.name + " cut");
        if (bench.block_resets() != resets)
            bench.error(std::string("the block was reset at the ") + cut.name + " cut");
        if (bench.sdram_restarts() != sdram_restarts)
            bench.error(std::string("the SDRAM controller was reset at the ") + cut.name + " cut");
        if (bench.ref_resets() != ref_resets || watch.board_reset)
            bench.error(std::string("the board reset was asserted at the ") + cut.name + " cut");
        if (!cut.lock_drops && !watch.clock_lost)
            bench.error("the FT600 clock monitor never reported the stopped clock while the lock was kept");
        if (watch.requests != 0)
            bench.error(std::to_string(watch.requests) + " register request(s) left the bridge between the " +
                        cut.name + " cut and the link's return");
        if (cut.point == CutPoint::CommandWord || cut.point == CutPoint::CommandTaken) {
            const RegResult now = bench.read(bvm::reg::kProbeSelect);
            if (now.data != kept)
                bench.error("PROBE_SELECT reads " + hex(now.data) + " after the frozen write of " + hex(written) +
                            ", expected it unchanged at " + hex(kept));
            bench.set_polling(true);
        }
        const bool inside = bench.link_losses() != losses;
        const bool expect_inside = cut.point == CutPoint::FirstWord || cut.point == CutPoint::Middle ||
                                   cut.point == CutPoint::LastBodyWord || cut.point == CutPoint::NextFrameWord;
        if (inside != expect_inside)
            bench.error(std::string("the ") + cut.name + " cut " + (inside ? "fell" : "did not fall") +
                        " inside a record");
        cut_records += inside;

        // Require records to flow again before the next cut
        bench.wait_records(records + 2, std::string("two frame records after the ") + cut.name + " cut");
    }

    bench.note(std::to_string(cut_records) + " record(s) cut: " + std::to_string(bench.link_resends()) +
               " sent again whole, " + std::to_string(bench.link_records_lost()) + " lost");
    if (bench.link_resends() != cut_records || bench.link_records_lost() != 0)
        bench.error("not every cut record was sent again whole and received once");
    bench.check_video(before, 0, 0, "FT600 clock run-out");
    bench.check_registers();
    bench.check_end();
    bench.on_core_edge(nullptr);
}

}  // namespace

static top::RegisterCase reg_runout("usb_clock_runout", usb_clock_runout, true);
