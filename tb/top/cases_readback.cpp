// Clip read-back cases

#include <cstdio>
#include <string>
#include <vector>

#include "bench.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace top {
namespace {

constexpr double kUs = 1e6;
constexpr uint32_t kSlotWords = 691200;
constexpr unsigned kClipSlots = 20;
constexpr double kFramePs = 1e12 / 148.5e6 * 276 * 252;
constexpr uint8_t kGranted = 0, kInReset = 4, kRecording = 5, kNoClip = 6, kSlotBeyond = 7, kRangeBeyond = 8,
                  kNotHeld = 9;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%x", value);
    return text;
}

struct Store {
    uint32_t value = 0;
    unsigned mode() const { return value & 3; }
    bool complete() const { return value >> 2 & 1; }
    bool readback() const { return value >> 7 & 1; }
    unsigned attempt() const { return value >> 8 & 0xFF; }
    unsigned recorded() const { return value >> 16 & 0x1F; }
};

Store read_store(Bench& bench)
{
    const RegResult got = bench.read(kStoreStatus);
    if (got.status != kStatusOk)
        bench.error("STORE_STATUS answered with status " + std::to_string(got.status));
    return Store{got.data};
}

Store wait_store(Bench& bench, const std::function<bool(const Store&)>& done, double timeout_ps, const std::string& what)
{
    const double deadline = bench.now_ps() + timeout_ps;
    for (;;) {
        const Store s = read_store(bench);
        if (done(s))
            return s;
        if (bench.now_ps() > deadline) {
            bench.error(what + " not seen in STORE_STATUS, which reads " + hex(s.value));
            throw CaseStop("time-out waiting for " + what);
        }
        bench.run_for(50 * kUs);
    }
}

// The source frame of every slot of the clip that the testbench saw recorded
struct Clip {
    unsigned attempt = 0;
    int first = -1;
    int source(unsigned slot) const { return first + int(slot); }
};

// Record a clip of self-addressed frames with one replay pass and wait until it is complete
Clip record_clip(Bench& bench, const std::string& what)
{
    // Leave clip record first, because a MODE write that keeps the mode starts no attempt
    const Store before = read_store(bench);
    bench.set_clip(true);
    if (before.mode() == 2)
        bench.write_ok(kMode, 0);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record for " + what);
    const Store done = wait_store(
        bench, [&](const Store& s) { return s.complete() && s.attempt() != before.attempt(); }, 60 * kFramePs,
        "a complete clip for " + what);
    Clip clip;
    clip.attempt = done.attempt();
    clip.first = bench.stored_source(0);
    for (unsigned slot = 1; slot < kClipSlots; ++slot)
        if (bench.stored_source(slot) != clip.source(slot))
            bench.error(what + ": slot " + std::to_string(slot) + " holds source frame " +
                        std::to_string(bench.stored_source(slot)) + ", slot 0 holds " + std::to_string(clip.first));
    bench.note(what + ": clip of attempt " + std::to_string(clip.attempt) + " holds source frames " +
               std::to_string(clip.first) + " to " + std::to_string(clip.first + 19));
    return clip;
}

Clip start(Bench& bench, const std::string& what)
{
    bench.use_self_addressed(true);
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");
    return record_clip(bench, what);
}

// Wait for a CLIP_READ answer. Its length and check words are checked by the FT600 model.
const bvm_tb::Response& wait_answer(Bench& bench, int id, uint32_t count, const std::string& what)
{
    bench.run_until([&] { return bench.host().done(id); }, 4.0 * count * 1e4 + 500 * kUs, "the answer to " + what);
    return bench.host().response(id);
}

// Check every word of the chunks kept against its frame and address, and the rest of the slot against the SDRAM
unsigned check_words(Bench& bench, const bvm_tb::ClipTransfer& transfer, uint32_t offset, uint32_t count,
                     const Clip& clip, const std::string& what)
{
    const unsigned slot = transfer.slot() & 0x1F;
    const int source = clip.source(slot) + (bench.options().plant == "readback" ? 1 : 0);
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    unsigned wrong = 0;
    for (uint32_t address = offset; address < offset + count; ++address) {
        if (!transfer.have(address))
            continue;
        const uint32_t want = address < frame_words
                                  ? bfm::encoded_word(bvm::self_addressed_id(source), address)
                                  : bench.sdram().peek(slot * kSlotWords + address);
        const uint32_t got = transfer.word(address);
        if (got != want && wrong++ < 4) {
            uint32_t id = 0, at = 0;
            const bool named = bfm::decode_word(got, id, at);
            bench.error(what + ": slot " + std::to_string(slot) + " word " + std::to_string(address) + " reads " +
                        hex(got) + (named ? " (frame id " + std::to_string(id) + ", address " + std::to_string(at) + ")"
                                          : std::string()) +
                        ", expected " + hex(want) + " of source frame " + std::to_string(source));
        }
    }
    if (transfer.chunks_kept() != 0 && transfer.attempt() != clip.attempt)
        bench.error(what + ": chunks name attempt " + std::to_string(transfer.attempt()) + ", the clip is attempt " +
                    std::to_string(clip.attempt));
    return wrong;
}

// A whole read-back: issue, check and keep every chunk
void read_back(Bench& bench, const Clip& clip, uint16_t slot, uint32_t offset, uint32_t count, const std::string& what)
{
    bvm_tb::ClipTransfer transfer(slot, offset, count);
    const int id = bench.host().clip_read(slot, offset, count);
    const bvm_tb::Response& r = wait_answer(bench, id, count, what);
    if (r.status != kGranted) {
        bench.error(what + ": CLIP_READ of slot " + std::to_string(slot) + " answered with status " +
                    std::to_string(r.status) + ", expected a grant");
        return;
    }
    transfer.keep(r);
    if (!transfer.complete())
        bench.error(what + ": " + std::to_string(transfer.missing()) + " words missing from a whole answer");
    check_words(bench, transfer, offset, count, clip, what);
    bench.note(what + ": slot " + std::to_string(slot) + " words " + std::to_string(offset) + " to " +
               std::to_string(offset + count) + " read back in " + std::to_string(r.chunks.size()) + " chunks, " +
               std::to_string(r.done_cycle - r.header_cycle + 1) + " clk_usb cycles");
}

// A refused CLIP_READ, with the slot word, offset and count given whole
void expect_status(Bench& bench, uint16_t slot, uint32_t offset, uint32_t count, uint8_t status, const std::string& what)
{
    const int id = bench.host().clip_read(slot, offset, count);
    const bvm_tb::Response& r = wait_answer(bench, id, 0, what);
    const std::string command = "CLIP_READ of slot " + hex(slot) + ", offset " + hex(offset) + ", count " + hex(count);
    if (r.status != status)
        bench.error(what + ": " + command + " answered with status " + std::to_string(r.status) + ", expected " +
                    std::to_string(status));
    else if (status != kGranted && (r.words != 2 || !r.refusal_check_ok))
        bench.error(what + ": " + command + " refused in " + std::to_string(r.words) + " words, expected 2 with a good check");
    else
        bench.note(what + ": " + command + " answered with status " + std::to_string(r.status));
}

// Whole-slot and partial read-backs

void readback_whole_and_partial(Bench& bench)
{
    const Clip clip = start(bench, "whole and partial read-backs");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    read_back(bench, clip, 0, 0, frame_words, "whole frame of slot 0");
    read_back(bench, clip, 19, 0, frame_words, "whole frame of slot 19");
    read_back(bench, clip, 7, 1000, 700, "part of slot 7 across a chunk end");
    read_back(bench, clip, 12, 511, 2, "two words across a chunk end of slot 12");
    read_back(bench, clip, 3, 0, kSlotWords, "all of slot 3");
    bench.check_end();
}

// Offsets and counts at every limit

void readback_limits(Bench& bench)
{
    const Clip clip = start(bench, "limits");
    read_back(bench, clip, 2, 0, 0, "count 0");
    read_back(bench, clip, 2, 0, 1, "count 1");
    read_back(bench, clip, 2, kSlotWords - 1, 1, "the last word");
    read_back(bench, clip, 2, kSlotWords - 600, 600, "a range that ends at the slot end");
    read_back(bench, clip, 2, kSlotWords, 0, "count 0 at the slot end");
    read_back(bench, clip, 2, 100, 513, "count 513");
    expect_status(bench, 2, kSlotWords - 1, 2, kRangeBeyond, "one word beyond the slot end");
    expect_status(bench, 2, 0, kSlotWords + 1, kRangeBeyond, "a count one beyond the slot");
    expect_status(bench, 2, kSlotWords, 1, kRangeBeyond, "an offset at the slot end");
    expect_status(bench, 2, 0xFFFFF, 0xFFFFF, kRangeBeyond, "the largest offset and count");
    expect_status(bench, 2, 1u << 20, 1, kRangeBeyond, "a reserved bit of the offset");
    expect_status(bench, 2, 0, 1u << 20 | 1, kRangeBeyond, "a reserved bit of the count");
    read_back(bench, clip, 2, 0, 1, "count 1 after the refusals");
    bench.read_expect(kFpgaId, kFpgaIdValue, "FPGA_ID after the limits");
    bench.check_end();
}

// Refusals in the order 5, 6, 7, 8, with slots 20 to 23 decided ahead of them

void readback_refusals(Bench& bench)
{
    bench.use_self_addressed(true);
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");
    expect_status(bench, 0, 0, 16, kNoClip, "no clip yet");
    expect_status(bench, 24, 0, 16, kNoClip, "no clip yet, slot beyond");
    expect_status(bench, 24, kSlotWords, 16, kNoClip, "no clip yet, slot and range beyond");
    expect_status(bench, 20, 0, 16, kNotHeld, "no clip yet, ring slot 20 not held");

    // During the recording
    bench.set_clip(true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record");
    wait_store(bench, [](const Store& s) { return s.recorded() >= 3; }, 20 * kFramePs, "three slots recorded");
    expect_status(bench, 0, 0, 16, kRecording, "recording, a slot already written");
    expect_status(bench, 0xFFFF, 0, 16, kRecording, "recording, slot beyond");
    expect_status(bench, 1, kSlotWords, 16, kRecording, "recording, range beyond");
    expect_status(bench, 23, 0, 16, kNotHeld, "recording, slot 23 not held");
    const Store done = wait_store(bench, [](const Store& s) { return s.complete(); }, 40 * kFramePs, "a complete clip");
    Clip clip{done.attempt(), bench.stored_source(0)};

    // Slots beyond the clip, checked at full width
    expect_status(bench, 24, 0, 16, kSlotBeyond, "slot 24");
    expect_status(bench, 20, 0, 16, kNotHeld, "slot 20, a ring slot not held");
    expect_status(bench, 0x20, 0, 16, kSlotBeyond, "slot 0x20, whose low five bits are 0");
    expect_status(bench, 0x100, 0, 16, kSlotBeyond, "slot 0x100");
    expect_status(bench, 0xFFFF, 0, 16, kSlotBeyond, "slot 0xffff");
    expect_status(bench, 24, kSlotWords, 16, kSlotBeyond, "slot and range beyond");
    expect_status(bench, 22, kSlotWords, 16, kNotHeld, "ring slot 22 and range beyond");
    expect_status(bench, 19, kSlotWords - 8, 16, kRangeBeyond, "range beyond slot 19");
    read_back(bench, clip, 19, kSlotWords - 16, 16, "the end of slot 19 after the refusals");

    // The clip stays readable in idle and continuous mode
    bench.write_ok(kMode, 0);
    bench.disturb("idle");
    read_back(bench, clip, 5, 0, 1024, "slot 5 in idle mode");
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode");
    read_back(bench, clip, 6, 0, 1024, "slot 6 in continuous mode");
    bench.check_end();
}

// A read-back granted during a recording for a slot that the attempt has written would read a slot that can be
// written again by the next attempt, so it must be refused
void cex_readback_granted_while_recording(Bench& bench)
{
    bench.use_self_addressed(true);
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");
    const Clip first = record_clip(bench, "first clip");
    bench.write_ok(kMode, 0);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("second clip record");
    wait_store(bench, [&](const Store& s) { return s.attempt() != first.attempt && s.recorded() >= 2; }, 20 * kFramePs,
               "two slots of the second attempt");
    for (uint16_t slot : {0, 1, 19})
        expect_status(bench, slot, 0, 64, kRecording, "second recording, slot " + std::to_string(slot));
    const Store done =
        wait_store(bench, [](const Store& s) { return s.complete(); }, 40 * kFramePs, "the second clip complete");
    Clip second{done.attempt(), bench.stored_source(0)};
    read_back(bench, second, 0, 0, 2048, "slot 0 of the second clip");
    bench.check_end();
}

// A host that keeps asking during clip record must not hold the recording back
void cex_readback_request_delays_recording(Bench& bench)
{
    bench.use_self_addressed(true);
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");
    const Clip first = record_clip(bench, "first clip");
    bench.write_ok(kMode, 0);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record with requests");
    unsigned refused = 0;
    Store s;
    const double deadline = bench.now_ps() + 40 * kFramePs;
    do {
        const int id = bench.host().clip_read(0, 0, 64);
        const uint8_t status = wait_answer(bench, id, 64, "a request during the recording").status;
        s = read_store(bench);
        if (status == kRecording)
            ++refused;
        else if (!(status == kGranted && s.complete()))
            bench.error("CLIP_READ during the recording answered with status " + std::to_string(status));
        if (bench.now_ps() > deadline) {
            bench.error("the clip was not complete with the host asking for a read-back throughout");
            throw CaseStop("recording held back");
        }
    } while (!s.complete());
    if (s.attempt() == first.attempt)
        bench.error("the recording kept attempt " + std::to_string(s.attempt()));
    bench.note(std::to_string(refused) + " requests refused with status 5 before the clip was complete");
    read_back(bench, Clip{s.attempt(), bench.stored_source(0)}, 19, 0, 6400, "slot 19 of the new clip");
    bench.check_end();
}

// A read-back of the slot that the replay reads at the same time

void readback_during_replay(Bench& bench)
{
    const Clip clip = start(bench, "read-back during replay");
    bench.write_ok(kMode, 3);
    bench.disturb("clip replay");
    bench.run_until([&] { return bench.block_in_frame() && (bench.block_tag() & 0xFF) == 4; }, 30 * kFramePs,
                    "slot 4 under replay");
    const size_t frames = bench.processed();
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    bvm_tb::ClipTransfer transfer(4, 0, frame_words);
    const int id = bench.host().clip_read(4, 0, frame_words);
    bench.run_until([&] { return bench.host().response(id).words > 1000; }, 200 * kUs, "the read-back under way");
    if (!bench.block_in_frame() || (bench.block_tag() & 0xFF) != 4)
        bench.error("the replay left slot 4 before the read-back was under way");
    const int status = bench.issue_read(kStoreStatus);
    const bvm_tb::Response& r = wait_answer(bench, id, frame_words, "slot 4 under replay");
    if (r.status != kGranted)
        bench.error("CLIP_READ of the slot under replay answered with status " + std::to_string(r.status));
    transfer.keep(r);
    const RegResult store = bench.finish(status);
    check_words(bench, transfer, 0, frame_words, clip, "slot 4 under replay");
    if (!(store.data >> 7 & 1))
        bench.note("STORE_STATUS " + hex(store.data) + " read after the answer, bit 7 already clear");
    bench.wait_records(bench.frame_records() + 2, "two more replayed frames");
    if (bench.processed() <= frames)
        bench.error("the replay stopped during the read-back");
    bench.check_end();
}

// An entry into clip record right behind a read-back, which must start a new attempt

void cex_readback_record_entry_waits(Bench& bench)
{
    const Clip clip = start(bench, "entry into clip record behind a read-back");
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode with the clip kept");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    bvm_tb::ClipTransfer transfer(9, 0, frame_words);
    const int id = bench.host().clip_read(9, 0, frame_words);
    const int mode = bench.issue_write(kMode, 2 | 1 << 8);
    const int refused = bench.host().clip_read(9, 0, 64);
    const bvm_tb::Response& r = wait_answer(bench, id, frame_words, "slot 9 ahead of the entry");
    transfer.keep(r);
    check_words(bench, transfer, 0, frame_words, clip, "slot 9 ahead of the entry");
    bench.finish(mode);
    bench.disturb("clip record behind a read-back");
    const bvm_tb::Response& late = wait_answer(bench, refused, 64, "a read-back right behind the entry");
    if (late.status != kRecording)
        bench.error("CLIP_READ right behind the entry into clip record answered with status " +
                    std::to_string(late.status) + ", expected 5");
    const Store done = wait_store(
        bench, [&](const Store& s) { return s.complete() && s.attempt() != clip.attempt; }, 40 * kFramePs,
        "the new clip after the read-back");
    read_back(bench, Clip{done.attempt(), bench.stored_source(0)}, 9, 0, 1024, "slot 9 of the new clip");
    bench.check_end();
}

// Finding 13: an SDRAM-domain reset after one or two read-backs, then a new clip read back slot by slot

void sdram_reset_after_readbacks(Bench& bench, unsigned before)
{
    // Leave clip record, which would start a new attempt by itself after the reset
    const Clip clip = start(bench, "SDRAM-domain reset after " + std::to_string(before) + " read-back(s)");
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode with the clip kept");
    for (unsigned k = 0; k < before; ++k)
        read_back(bench, clip, uint16_t(3 + k), 0, 4096, "read-back " + std::to_string(k + 1) + " before the reset");
    bench.soft_reset(kResetSdram);
    expect_status(bench, 3, 0, 4096, kNoClip, "the first request after the reset");
    expect_status(bench, 4, 0, 64, kNoClip, "the second request after the reset");

    // The records after the reset restart their chain, so the recording starts from continuous mode afresh
    const Clip fresh = record_clip(bench, "the clip after the reset");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    for (unsigned slot = 0; slot < kClipSlots; ++slot)
        read_back(bench, fresh, uint16_t(slot), 0, frame_words, "slot " + std::to_string(slot) + " after the reset");
    bench.check_end();
}

// Finding 13: a link reset in each phase of the request handshake

struct Crossing {
    const uint8_t* toggle = nullptr;
    const uint8_t* mirror = nullptr;
};

Crossing find_crossing(Bench& bench)
{
    Crossing c;
    const VerilatedScopeNameMap* scopes = bench.context()->scopeNameMap();
    for (const auto& entry : *scopes) {
        const VerilatedScope* scope = entry.second;
        VerilatedVar* toggle = scope->varFind("toggle");
        VerilatedVar* mirror = scope->varFind("mirror");
        if (toggle && mirror) {
            c.toggle = static_cast<const uint8_t*>(toggle->datap());
            c.mirror = static_cast<const uint8_t*>(mirror->datap());
        }
    }
    if (!c.toggle)
        bench.error("request crossing probe not found: build with tb/top/probe.vlt");
    return c;
}

void finding13_link_reset_phases(Bench& bench)
{
    const Clip clip = start(bench, "link resets in the request handshake");
    const Crossing crossing = find_crossing(bench);
    if (!crossing.toggle)
        throw CaseStop("no probe");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    const char* phases[] = {"the command half read", "the request in flight", "the request taken, no header yet",
                            "the answer streaming"};
    for (unsigned phase = 0; phase < 4; ++phase) {
        const std::string name = std::string("a link reset with ") + phases[phase];
        bench.set_polling(false);
        bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, "the host idle before " + name);
        const uint8_t toggle = *crossing.toggle;
        const int id = bench.host().clip_read(6, 0, frame_words);
        const bvm_tb::Response& r = bench.host().response(id);
        std::function<bool()> aim[] = {
            [&] { return bench.host().queued_words() <= 3; },
            [&] { return *crossing.toggle != toggle && *crossing.mirror != *crossing.toggle; },
            [&] { return *crossing.toggle != toggle && *crossing.mirror == *crossing.toggle && r.words == 0; },
            [&] { return r.words >= 3000; },
        };
        run_to_ft600_edge(bench, aim[phase], name);
        bench.host().allow_check_failures(true);
        bench.set_pll_usb_lock(false);
        bench.run_for(2 * kUs);
        bench.set_pll_usb_lock(true);
        bench.run_for(30 * kUs);
        bench.resync(name);
        bench.note(name + ": " + std::to_string(bench.host().response(id).words) +
                   " words of the cut answer reached the host");

        // The same read-back, a different one, then the store must still record
        read_back(bench, clip, 6, 0, frame_words, "the same read-back after " + name);
        read_back(bench, clip, uint16_t(11 + phase), 300, 1500, "a different read-back after " + name);
        bench.set_polling(true);
    }
    const Store entry = read_store(bench);
    if (entry.readback())
        bench.error("STORE_STATUS " + hex(entry.value) + " shows a read-back held with none open");
    const Clip fresh = record_clip(bench, "clip record after the link resets");
    read_back(bench, fresh, 6, 0, 1024, "slot 6 of the new clip");
    bench.check_end();
}

// Finding 12: the answer cut in mid-stream, and the rest asked for again from the first missing offset

void finding12_usb_clock_loss_mid_answer(Bench& bench)
{
    const Clip clip = start(bench, "USB clock loss in an answer");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    bvm_tb::ClipTransfer transfer(8, 0, frame_words);
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, "the host idle");
    unsigned cuts = 0;
    while (!transfer.complete()) {
        const uint32_t offset = transfer.next_offset(), count = transfer.next_count();
        const int id = bench.host().clip_read(8, offset, count);
        if (cuts < 2) {
            const bvm_tb::Response& r = bench.host().response(id);
            // Cut once in a chunk's data and once right after a chunk's check word
            const unsigned at = cuts == 0 ? 9000 : 2 + 2 * (5 + 2 * 512);
            run_to_ft600_edge(bench, [&] { return r.words >= at; }, "the answer under way");
            bench.host().allow_check_failures(true);
            bench.stop_usb_link();
            bench.run_for(100 * kUs);
            bench.start_usb_link();
            bench.run_for(20 * kUs);
            bench.resync("the USB clock loss in a CLIP_READ answer");
            ++cuts;
        } else {
            wait_answer(bench, id, count, "the rest of slot 8");
        }
        // Responses move as commands are opened, so take this one afresh
        const bvm_tb::Response& r = bench.host().response(id);
        const unsigned kept = transfer.keep(r);
        bench.note("answer from offset " + std::to_string(offset) + ": " + std::to_string(r.words) + " words, " +
                   std::to_string(kept) + " chunk(s) kept, next offset " + std::to_string(transfer.next_offset()));
        if (kept == 0 && r.done && r.status == kGranted && count != 0)
            bench.error("a whole answer brought no chunk");
        if (r.done && r.status != kGranted) {
            bench.error("CLIP_READ after the cut answered with status " + std::to_string(r.status));
            break;
        }
    }
    check_words(bench, transfer, 0, frame_words, clip, "slot 8 gathered over the cuts");
    bench.set_polling(true);
    bench.check_end();
}

void finding12_board_reset_mid_answer(Bench& bench)
{
    const Clip clip = start(bench, "board reset in an answer");
    const uint32_t frame_words = bench.geometry().width / 3 * bench.geometry().height;
    bvm_tb::ClipTransfer transfer(10, 0, frame_words);
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, "the host idle");
    const int id = bench.host().clip_read(10, 0, frame_words);
    const bvm_tb::Response& r = bench.host().response(id);
    run_to_ft600_edge(bench, [&] { return r.words >= 7000; }, "the answer under way");
    bench.host().allow_check_failures(true);
    bench.set_btn(true);
    bench.run_for(10 * kUs);
    bench.set_btn(false);
    bench.disturb("board reset");
    bench.resync("the board reset in a CLIP_READ answer");
    transfer.keep(bench.host().response(id));
    check_words(bench, transfer, 0, frame_words, clip, "the chunks kept before the board reset");
    bench.note(std::to_string(transfer.chunks_kept()) + " chunks kept before the board reset, next offset " +
               std::to_string(transfer.next_offset()));

    // The board reset drops the clip, so the request from the first missing offset is refused with 6
    bench.wait_domains("the board reset");
    expect_status(bench, 10, transfer.next_offset(), transfer.next_count(), kNoClip,
                  "the rest of slot 10 after the board reset");
    bench.check_end();
}

RegisterCase reg_whole("readback_whole_and_partial", readback_whole_and_partial, true);
RegisterCase reg_limits("readback_limits", readback_limits, true);
RegisterCase reg_refusals("readback_refusals", readback_refusals, true);
RegisterCase reg_replay("readback_during_replay", readback_during_replay, true);
RegisterCase reg_granted("cex_readback_granted_while_recording", cex_readback_granted_while_recording, true);
RegisterCase reg_delays("cex_readback_request_delays_recording", cex_readback_request_delays_recording, true);
RegisterCase reg_entry("cex_readback_record_entry_waits", cex_readback_record_entry_waits, true);
RegisterCase reg_reset_one("finding13_sdram_reset_after_one", [](Bench& b) { sdram_reset_after_readbacks(b, 1); }, true);
RegisterCase reg_reset_two("finding13_sdram_reset_after_two", [](Bench& b) { sdram_reset_after_readbacks(b, 2); }, true);
RegisterCase reg_phases("finding13_link_reset_phases", finding13_link_reset_phases, true);
RegisterCase reg_clock("finding12_usb_clock_loss_mid_answer", finding12_usb_clock_loss_mid_answer, true);
RegisterCase reg_board("finding12_board_reset_mid_answer", finding12_board_reset_mid_answer, true);

}  // namespace
}  // namespace top
