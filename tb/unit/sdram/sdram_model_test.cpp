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

    Driver() { model.verbose_limit = 0; }

    void command(const char* name, uint32_t ba = 0, uint32_t a = 0, bool drive_dq = false, uint32_t dq = 0) {
        bfm::SdramPins p;
        p.cke = true;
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
        p.dqm = 0;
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

void bad_case(const char* kind, const std::function<void(Driver&)>& body) {
    Driver d;
    d.initialize();
    body(d);
    check(d.has(kind), std::string(kind) + " reported");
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

}  // namespace

int main() {
    legal_sequence();
    bad_sequences();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
