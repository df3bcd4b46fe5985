// SDRAM model checks

#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "sdram.h"

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& name) {
    if (ok) {
        ++passed;
        std::printf("  pass  %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("  FAIL  %s\n", name.c_str());
    }
}

// Drives the model one edge at a time
class Driver {
public:
    bfm::SdramModel model;
    uint64_t edge = 0;
    uint32_t last_drive = 0;
    uint32_t dqm = 0;

    // CKE as driven with the next command
    bool cke = true;

    Driver() { model.verbose_limit = 0; }

    void command(const char* name, uint32_t ba = 0, uint32_t a = 0, bool drive_dq = false, uint32_t dq = 0) {
        bfm::SdramPins p;
        p.cke = cke;
        std::string n = name;
        unsigned bits = 0b0111;
        if (n == "INHIBIT") bits = 0b1111;
        if (n == "ACT") bits = 0b0011;
        if (n == "READ") bits = 0b0101;
        if (n == "WRITE") bits = 0b0100;
        if (n == "PRE") bits = 0b0010;
        if (n == "REF") bits = 0b0001;
        if (n == "MRS") bits = 0b0000;
        p.cs_n = bits & 8;
        p.ras_n = bits & 4;
        p.cas_n = bits & 2;
        p.we_n = bits & 1;
        p.ba = ba;
        p.a = a;
        p.dqm = dqm;
        p.dq = dq;
        p.dq_oe = drive_dq ? 0xFFFFFFFFu : 0;
        model.sample(p, edge * 7500);
        last_drive = model.drive();
        ++edge;
    }

    void nop(int count) {
        for (int i = 0; i < count; ++i) command("NOP");
    }

    void write_data(uint32_t first, int count) {
        for (int i = 1; i < count; ++i) command("NOP", 0, 0, true, first + i);
    }

    void initialize() {
        nop(13334);
        command("PRE", 0, 1u << 10);
        nop(2);
        command("REF");
        nop(9);
        command("REF");
        nop(9);
        command("MRS", 0, 0x033);
        nop(1);
    }

    bool has(const std::string& kind) const {
        auto& kinds = model.violation_kinds();
        auto it = kinds.find(kind);
        return it != kinds.end() && it->second > 0;
    }
};

void legal_sequence() {
    std::printf("legal sequence\n");
    Driver d;
    d.initialize();
    check(d.model.initialized() && d.model.violations() == 0, "initialization accepted");

    // Write a burst, precharge after tWR, refresh, read it back
    d.command("ACT", 1, 0x123);
    d.nop(2);
    d.command("WRITE", 1, 0x040, true, 0xA0000000u);
    d.write_data(0xA0000000u, 8);
    d.nop(1);
    d.command("PRE", 1);
    d.nop(2);
    d.command("REF");
    d.nop(9);
    d.command("ACT", 1, 0x123);
    d.command("NOP");
    d.command("ACT", 2, 0x001);
    d.command("READ", 1, 0x040);
    std::vector<uint32_t> seen;
    for (int i = 0; i < 12; ++i) {
        d.command("NOP");
        seen.push_back(d.last_drive);
    }
    // The value driven after edge n is taken at edge n + 1, so word 0 follows CL - 1 NOPs
    bool data_ok = true;
    for (int i = 0; i < 8; ++i) data_ok &= (seen[1 + i] == 0xA0000000u + i);
    check(data_ok, "read data at CAS latency 3");
    check(d.model.peek((0x123u << 11) | (1u << 9) | 0x040) == 0xA0000000u, "memory holds the written word");

    d.command("WRITE", 2, 0x000, true, 1);
    d.write_data(1, 8);
    d.nop(2);
    d.command("PRE", 0, 1u << 10);
    d.nop(2);
    d.command("REF");
    check(d.model.violations() == 0, "no violations (" + std::to_string(d.model.violations()) + ")");
    check(d.model.refreshes() == 2, "refreshes counted");
}

void bad_case(const char* kind, const std::function<void(Driver&)>& body, const std::string& label = "") {
    Driver d;
    d.initialize();
    body(d);
    check(d.has(kind), std::string(kind) + " reported" + (label.empty() ? "" : " " + label));
}

void bad_sequences() {
    std::printf("illegal sequences\n");
    bad_case("tRCD", [](Driver& d) { d.command("ACT", 0, 5); d.nop(1); d.command("READ", 0, 0); });
    bad_case("tRP", [](Driver& d) {
        d.command("ACT", 0, 5); d.nop(5); d.command("PRE", 0); d.nop(1); d.command("ACT", 0, 6);
    });
    bad_case("tRAS", [](Driver& d) { d.command("ACT", 0, 5); d.nop(4); d.command("PRE", 0); });
    bad_case("tRAS max", [](Driver& d) {
        d.command("ACT", 0, 5);
        for (int i = 0; i < 14; ++i) { d.nop(1000); }
    });
    bad_case("tRC", [](Driver& d) {
        d.command("ACT", 0, 5); d.nop(4); d.command("PRE", 0); d.nop(2); d.command("ACT", 0, 6);
    });
    bad_case("tRRD", [](Driver& d) { d.command("ACT", 0, 5); d.command("ACT", 1, 5); });
    bad_case("tWR", [](Driver& d) {
        d.command("ACT", 0, 5); d.nop(2);
        d.command("WRITE", 0, 0, true, 0); d.write_data(0, 8);
        d.command("PRE", 0);
    });
    bad_case("tRFC", [](Driver& d) { d.command("REF"); d.nop(5); d.command("ACT", 0, 1); });
    bad_case("tMRD", [](Driver& d) { d.command("MRS", 0, 0x033); d.command("ACT", 0, 1); });
    bad_case("refresh interval", [](Driver& d) { d.nop(1100); });
    bad_case("closed row", [](Driver& d) { d.command("READ", 3, 0); });
    bad_case("CAS latency", [](Driver& d) { d.command("MRS", 0, 0x023); });
    bad_case("bus contention", [](Driver& d) {
        d.command("ACT", 0, 5); d.nop(2);
        d.command("READ", 0, 0); d.nop(3);
        d.command("WRITE", 0, 8, true, 0);
    });

    Driver early;
    early.nop(100);
    early.command("PRE", 0, 1u << 10);
    check(early.has("initialization"), "PRE all before the power-up wait reported");

    Driver skipped;
    skipped.nop(13334);
    skipped.command("PRE", 0, 1u << 10);
    skipped.nop(2);
    skipped.command("MRS", 0, 0x033);
    skipped.nop(2);
    skipped.command("ACT", 0, 1);
    check(skipped.has("initialization"), "missing refreshes in initialization reported");
}

// Read the BL=8 burst that holds a word address and return its words
std::vector<uint32_t> read_burst(Driver& d, uint32_t word_address) {
    const uint32_t bank = (word_address >> 9) & 3;
    d.command("ACT", bank, word_address >> 11);
    d.nop(2);
    d.command("READ", bank, word_address & 0x1F8);
    std::vector<uint32_t> words;
    for (int i = 0; i < 11; ++i) {
        d.command("NOP");
        if (i >= 1 && i < 9) words.push_back(d.last_drive);
    }
    d.command("PRE", bank);
    d.nop(2);
    return words;
}

void backdoor_and_corruption() {
    std::printf("backdoor fill and block-read corruption\n");

    // Check the word encoding on its limits
    bool round_trip = true;
    for (uint32_t id : {0u, 1u, 19u, 127u}) {
        for (uint32_t address : {0u, 1u, 511u, 512u, 691199u, 0xFFFFFu}) {
            uint32_t word = bfm::encoded_word(id, address), back_id = 0, back_address = 0;
            round_trip &= bfm::decode_word(word, back_id, back_address) && back_id == id && back_address == address;
            for (int i = 0; i < 3; ++i) {
                uint32_t sample = (word >> (10 * i)) & 0x3FF;
                round_trip &= sample >= 64 && sample <= 575;
            }
        }
    }
    check(round_trip, "encoded words decode to their id and address, samples 64 to 575");
    check((bfm::encoded_word(0, 0) & 0x3FF) == 64 && ((bfm::encoded_word(127, 0xFFFFF) >> 20) & 0x3FF) == 575,
          "sample 0 carries payload bits 8:0, sample 2 bits 26:18");
    uint32_t id = 0, address = 0;
    check(!bfm::decode_word(0, id, address) && !bfm::decode_word(0xC0000000u | bfm::encoded_word(1, 1), id, address),
          "words outside the encoding are not decoded");

    Driver d;
    d.initialize();
    d.model.fill_slot(1, 1024);
    const uint32_t base = bfm::SLOT_WORDS;
    check(d.model.peek(base) == bfm::encoded_word(1, 0) && d.model.peek(base + 1023) == bfm::encoded_word(1, 1023) &&
              d.model.peek(base + 1024) == 0,
          "fill_slot writes the chosen words of the slot only");

    check(((base >> 9) & 3) == 2, "slot 1 starts in bank 2");
    d.model.corrupt_block_reads(base + 3, 0x100);
    d.model.block_read_window = true;
    std::vector<uint32_t> window_words = read_burst(d, base);
    d.model.block_read_window = false;
    std::vector<uint32_t> other_words = read_burst(d, base);
    check(window_words.size() == 8 && window_words[3] == (bfm::encoded_word(1, 3) ^ 0x100) &&
              window_words[2] == bfm::encoded_word(1, 2),
          "a read in the block window returns the chosen word corrupted");
    check(other_words.size() == 8 && other_words[3] == bfm::encoded_word(1, 3), "a read outside the window does not");

    // Notes name the client of each READ and take precedence over the window
    d.model.block_read_window = true;
    d.model.note_read(false);
    std::vector<uint32_t> noted_other = read_burst(d, base);
    d.model.block_read_window = false;
    d.model.note_read(true);
    std::vector<uint32_t> noted_block = read_burst(d, base);
    check(noted_other[3] == bfm::encoded_word(1, 3) && noted_block[3] == (bfm::encoded_word(1, 3) ^ 0x100),
          "only a READ noted for the block reader is corrupted");
    check(d.model.peek(base + 3) == bfm::encoded_word(1, 3), "the memory keeps the stored word");
    check(d.model.corrupted_reads() == 2,
          "corrupted reads counted (" + std::to_string(d.model.corrupted_reads()) + ")");
    d.nop(10);
    d.model.note_read(true);
    d.nop(10);
    std::vector<uint32_t> stale = read_burst(d, base);
    check(stale[3] == bfm::encoded_word(1, 3) && d.model.unnoted_reads() == 1,
          "a stale note is dropped and the READ counted as unnoted");
    d.model.clear_corruption();
    d.model.note_read(true);
    check(read_burst(d, base)[3] == bfm::encoded_word(1, 3), "corruption can be cleared");
    check(d.model.block_reads() == 3 && d.model.other_reads() == 3, "READs counted by client");
    check(d.model.violations() == 0, "no violations in the fill and corruption checks");
}


// Write one BL=8 burst of consecutive words at a word address, then close the row
void write_burst(Driver& d, uint32_t word_address, uint32_t first) {
    const uint32_t bank = (word_address >> 9) & 3;
    d.command("ACT", bank, word_address >> 11);
    d.nop(2);
    d.command("WRITE", bank, word_address & 0x1F8, true, first);
    d.write_data(first, 8);
    d.nop(1);
    d.command("PRE", bank);
    d.nop(2);
}

bool burst_is(const std::vector<uint32_t>& words, uint32_t first) {
    if (words.size() != 8) return false;
    for (uint32_t i = 0; i < 8; ++i)
        if (words[i] != first + i) return false;
    return true;
}

// Close every bank and enter self-refresh after tRP
void enter_self_refresh(Driver& d) {
    d.command("PRE", 0, 1u << 10);
    d.nop(2);
    d.cke = false;
    d.command("REF");
}

void leave_self_refresh(Driver& d, int wait = 10) {
    d.cke = true;
    d.nop(wait);
}

void self_refresh_sequences() {
    std::printf("self-refresh and pin clock steps\n");
    const uint32_t address = (0x0456u << 11) | (3u << 9) | 0x100;
    {
        Driver d;
        d.initialize();
        write_burst(d, address, 0x5A000000u);
        enter_self_refresh(d);
        d.nop(10);
        d.model.clock_step();
        d.nop(3);
        d.model.clock_step();
        d.nop(2);
        check(d.model.in_self_refresh(), "CKE low with REF enters self-refresh");
        leave_self_refresh(d);
        d.command("REF");
        d.nop(9);
        check(burst_is(read_burst(d, address), 0x5A000000u), "contents survive two pin clock steps");
        check(d.model.violations() == 0 && d.model.self_refreshes() == 1 && d.model.clock_steps() == 2,
              "legal entry, steps and exit give no violation (" + std::to_string(d.model.violations()) + ")");
    }
    {
        // Self-refresh of 20 us counts as refreshing, and the interval restarts at the exit
        Driver d;
        d.initialize();
        enter_self_refresh(d);
        d.nop(2667);
        leave_self_refresh(d);
        d.nop(1000);
        d.command("REF");
        d.nop(9);
        check(d.model.violations() == 0 && d.model.longest_refresh_gap_ps() < 7812500,
              "a long self-refresh is no refresh gap (longest " +
                  std::to_string(d.model.longest_refresh_gap_ps() / 1000) + " ns)");
    }

    bad_case("self-refresh", [](Driver& d) {
        d.command("ACT", 0, 5);
        d.nop(6);
        d.cke = false;
        d.command("REF");
    });
    bad_case("tRP", [](Driver& d) {
        d.command("ACT", 0, 5);
        d.nop(5);
        d.command("PRE", 0);
        d.cke = false;
        d.command("REF");
    });
    bad_case("self-refresh tRAS", [](Driver& d) {
        enter_self_refresh(d);
        d.nop(2);
        leave_self_refresh(d);
    });
    bad_case("tXSR", [](Driver& d) {
        enter_self_refresh(d);
        d.nop(10);
        leave_self_refresh(d, 3);
        d.command("ACT", 0, 1);
    });
    bad_case("clock step", [](Driver& d) {
        d.nop(10);
        d.model.clock_step();
    }, "for a step outside self-refresh");
    bad_case("clock step", [](Driver& d) {
        enter_self_refresh(d);
        d.nop(10);
        d.model.clock_step();
        leave_self_refresh(d, 1);
    }, "for CKE high on the first edge after a step");
    bad_case("CKE", [](Driver& d) {
        d.cke = false;
        d.nop(5);
    });
    bad_case("refresh interval", [](Driver& d) {
        enter_self_refresh(d);
        d.nop(10);
        leave_self_refresh(d, 1100);
    });
    Driver early;
    early.nop(13334);
    early.cke = false;
    early.command("REF");
    check(early.has("self-refresh"), "self-refresh before the initialization reported");
}

// The power-up wait counts from the rise of CKE and from the last stop of the clock
void power_up_wait() {
    std::printf("power-up wait\n");
    Driver low_first;
    low_first.cke = false;
    low_first.nop(13334);
    low_first.cke = true;
    low_first.nop(6667);
    low_first.command("PRE", 0, 1u << 10);
    check(low_first.has("initialization"), "PRE all 50 us after CKE rose reported, after 100 us of CKE low");

    Driver stopped;
    stopped.nop(1334);
    stopped.edge += 13334;
    stopped.nop(2667);
    stopped.command("PRE", 0, 1u << 10);
    check(stopped.has("initialization"), "PRE all 20 us after the clock stopped for 100 us reported");

    // A controller reset in self-refresh, with CKE held low for 2 us after it
    for (int wait : {13334, 13000}) {
        Driver d;
        d.initialize();
        enter_self_refresh(d);
        d.nop(10);
        d.model.controller_reset();
        d.nop(267);
        d.cke = true;
        d.nop(wait);
        d.command("PRE", 0, 1u << 10);
        if (wait == 13334)
            check(d.model.violations() == 0, "PRE all 100 us after CKE rose from self-refresh accepted");
        else
            check(d.has("initialization"), "PRE all 97.5 us after CKE rose from self-refresh reported");
    }
}

struct PlantCase {
    bfm::SdramFault fault;
    uint32_t written_at;
    uint32_t write;
    uint32_t dqm;
    uint32_t stored_at;
    uint32_t stored;
};

// Write a burst with each fault planted and look at where and how it lands
void planted_faults() {
    std::printf("planted faults\n");
    using bfm::FaultKind;
    using bfm::FaultLines;
    const uint32_t row = 0x0101, base = row << 11;
    const std::vector<PlantCase> cases = {
        {{FaultLines::DQ, FaultKind::STUCK_LOW, 5}, base, 0xFFFFFFE0u, 0, base, 0xFFFFFFC0u},
        {{FaultLines::DQ, FaultKind::STUCK_HIGH, 31}, base, 0x00000100u, 0, base, 0x80000100u},
        {{FaultLines::DQ, FaultKind::SHORT, 3, 4}, base, 0x00000108u, 0, base, 0x00000100u},
        {{FaultLines::DQ, FaultKind::SHORT, 3, 4}, base, 0x00000118u, 0, base, 0x00000118u},
        {{FaultLines::ADDRESS, FaultKind::STUCK_LOW, 3}, base | 8, 0x100u, 0, base, 0x100u},
        {{FaultLines::ADDRESS, FaultKind::STUCK_HIGH, 12}, base, 0x200u, 0, base | 4096u << 11, 0x200u},
        {{FaultLines::ADDRESS, FaultKind::STUCK_HIGH, 10}, base, 0x300u, 0, base | 1024u << 11, 0x300u},
        {{FaultLines::ADDRESS, FaultKind::SHORT, 0, 1}, base, 0x400u, 0, (row & ~1u) << 11, 0x400u},
        {{FaultLines::ADDRESS, FaultKind::STUCK_HIGH, 13}, base, 0x500u, 0, base | 1u << 9, 0x500u},
        {{FaultLines::ADDRESS, FaultKind::STUCK_LOW, 14}, base | 2u << 9, 0x600u, 0, base, 0x600u},
        {{FaultLines::ADDRESS, FaultKind::SHORT, 13, 14}, base | 1u << 9, 0x700u, 0, base, 0x700u},
        {{FaultLines::DQM, FaultKind::STUCK_LOW, 2}, base, 0x00AB0000u, 0x4, base, 0x00AB0000u},
        {{FaultLines::DQM, FaultKind::STUCK_HIGH, 1}, base, 0x0000CD00u, 0, base, 0x00000000u},
        {{FaultLines::CELL, FaultKind::FLIP, 7, 0, base | 3}, base, 0x00000000u, 0, base | 3, 0x80u},
    };
    for (const PlantCase& c : cases) {
        Driver d;
        d.initialize();
        d.model.plant(c.fault);
        d.dqm = c.dqm;
        // The cell flip case writes zeros, so that the flipped bit is the only one set
        const uint32_t step = c.fault.lines == FaultLines::CELL ? 0 : 1;
        const uint32_t bank = (c.written_at >> 9) & 3;
        d.command("ACT", bank, c.written_at >> 11);
        d.nop(2);
        d.command("WRITE", bank, c.written_at & 0x1F8, true, c.write);
        for (uint32_t i = 1; i < 8; ++i) d.command("NOP", 0, 0, true, c.write + i * step);
        d.dqm = 0;
        d.nop(1);
        d.command("PRE", bank);
        d.nop(2);
        const uint32_t found = d.model.peek(c.stored_at);
        char text[160];
        std::snprintf(text, sizeof text, "%s: word %08x written at %06x is %08x at %06x", c.fault.name().c_str(),
                      c.write, c.written_at, found, c.stored_at);
        check(found == c.stored, text);
    }

    Driver d;
    d.initialize();
    write_burst(d, base, 0x0F0F0000u);
    d.model.plant({FaultLines::DQ, FaultKind::STUCK_HIGH, 0});
    const std::vector<uint32_t> stuck = read_burst(d, base);
    d.model.clear_fault();
    check(stuck.size() == 8 && stuck[0] == 0x0F0F0001u && stuck[1] == 0x0F0F0001u && stuck[2] == 0x0F0F0003u,
          "a stuck DQ line reaches the read data");
    check(burst_is(read_burst(d, base), 0x0F0F0000u), "a cleared fault leaves the reads as stored");
    check(d.model.violations() == 0, "no violations in the fault cases");
}

void stray_mode_register() {
    std::printf("stray mode register and a failing capture\n");
    const uint32_t address = (0x0077u << 11) | (1u << 9) | 0x040;
    Driver d;
    d.initialize();
    write_burst(d, address, 0x3C000000u);
    d.model.take_stray_mode_register(0x023);
    const std::vector<uint32_t> early = read_burst(d, address);
    bool shifted = early.size() == 8;
    for (uint32_t i = 0; shifted && i < 7; ++i) shifted = early[i] == 0x3C000001u + i;
    check(d.model.cas_latency() == 2 && shifted, "a stray CL 2 mode register brings read data one edge early");
    d.command("PRE", 0, 1u << 10);
    d.nop(2);
    d.command("MRS", 0, 0x033);
    d.nop(1);
    check(d.model.cas_latency() == 3 && burst_is(read_burst(d, address), 0x3C000000u),
          "the mode register set again restores CL 3");
    d.model.capture_fails = true;
    const std::vector<uint32_t> noise = read_burst(d, address);
    d.model.capture_fails = false;
    check(!burst_is(noise, 0x3C000000u) && burst_is(read_burst(d, address), 0x3C000000u),
          "a failing capture returns noise and leaves the contents");
    check(d.model.violations() == 0 && d.model.stray_mode_sets() == 1,
          "a stray mode register set is no controller violation");
}

}  // namespace

int main() {
    legal_sequence();
    bad_sequences();
    backdoor_and_corruption();
    self_refresh_sequences();
    power_up_wait();
    planted_faults();
    stray_mode_register();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
