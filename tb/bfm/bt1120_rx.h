// BT.1120 receiver model

#pragma once

#include <algorithm>
#include <cstdint>
#include <functional>
#include <vector>

namespace bvm {

// Self-addressed frames carry in every 32-bit word a 27-bit payload {frame id[6:0], word
// address[19:0]} as three 9-bit fields, each as the legal luma code 64 + field, sample 0
// holding bits 8:0. The id is the frame number modulo 128.
inline uint32_t self_addressed_id(int frame) { return uint32_t(frame) & 0x7Fu; }

inline uint16_t self_addressed_luma(int frame, int row, int column, int width) {
    const uint32_t address = uint32_t(row) * uint32_t(width / 3) + uint32_t(column / 3);
    const uint32_t payload = self_addressed_id(frame) << 20 | (address & 0xFFFFFu);
    return uint16_t(64 + ((payload >> (9 * (column % 3))) & 0x1FFu));
}

struct Bt1120Format {
    int active_width = 1920;
    int active_height = 1080;
    int total_width = 2200;
    int total_lines = 1125;
    int vblank_top = 41;
};

class Bt1120Rx {
public:
    using LumaSource = std::function<uint16_t(int frame, int row, int column)>;
    using LineHook = std::function<void(int frame, int line, int row)>;

    static constexpr uint16_t kBlankY = 0x040;
    static constexpr uint16_t kBlankC = 0x200;

    explicit Bt1120Rx(const Bt1120Format& format = Bt1120Format(), LumaSource luma = nullptr)
        : format_(format), luma_(std::move(luma)) {
        if (!luma_)
            luma_ = [](int, int, int) { return uint16_t(0x200); };
    }

    // Format and content
    void set_format(const Bt1120Format& format) { pending_format_ = format; format_change_ = true; }
    const Bt1120Format& format() const { return format_; }
    void set_chroma(uint16_t value) { chroma_ = value; }
    void on_line(LineHook hook) { line_hook_ = std::move(hook); }

    // Receiver lock pin
    void set_lock(bool lock) { lock_ = lock; }
    bool lock() const { return lock_; }

    // Clock hooks for the testbench scheduler
    double period_ps() const { return period_ps_; }
    void set_period_ps(double period) { period_ps_ = period; }
    void set_frequency_hz(double hz) { period_ps_ = 1e12 / hz; }
    void set_drift(double ppm_per_line, double min_ps, double max_ps) {
        drift_ppm_ = ppm_per_line;
        drift_min_ps_ = min_ps;
        drift_max_ps_ = max_ps;
    }
    bool clock_running() const { return running_; }
    void stop_clock() { running_ = false; }
    void start_clock() { running_ = true; }

    // Faults, by frame number and active row. An XYZ mask covers {F, V, H, P3, P2, P1, P0},
    // F in bit 6. The EAV of row r is the one that ends row r - 1. Sync loss starts after
    // the EAV of row r, so that row and the next lines - 1 have no SAV.
    void corrupt_eav(int frame, int row, uint16_t xyz_xor) { faults_.push_back({kEavXor, frame, row, xyz_xor}); }
    void corrupt_sav(int frame, int row, uint16_t xyz_xor) { faults_.push_back({kSavXor, frame, row, xyz_xor}); }
    // The same on one channel only, the other keeping its code
    void corrupt_luma_eav(int frame, int row, uint16_t xyz_xor) {
        faults_.push_back({kLumaEavXor, frame, row, xyz_xor});
    }
    void corrupt_luma_sav(int frame, int row, uint16_t xyz_xor) {
        faults_.push_back({kLumaSavXor, frame, row, xyz_xor});
    }
    void corrupt_chroma_eav(int frame, int row, uint16_t xyz_xor) {
        faults_.push_back({kChromaEavXor, frame, row, xyz_xor});
    }
    void corrupt_chroma_sav(int frame, int row, uint16_t xyz_xor) {
        faults_.push_back({kChromaSavXor, frame, row, xyz_xor});
    }
    void line_length(int frame, int row, int delta) { faults_.push_back({kLength, frame, row, delta}); }
    void missing_lines(int frame, int row, int count) { faults_.push_back({kMissing, frame, row, count}); }
    void extra_lines(int frame, int row, int count) { faults_.push_back({kExtra, frame, row, count}); }
    void early_frame(int frame, int row) { faults_.push_back({kEarly, frame, row, 0}); }
    void sync_loss(int frame, int row, int lines) { faults_.push_back({kSyncLoss, frame, row, lines}); }

    // Position
    int frame() const { return frame_; }
    int line() const { return line_; }
    int row() const { return line_ < int(lines_.size()) ? lines_[line_].row : -1; }

    // Protection bits of a timing reference word
    static uint16_t xyz(bool f, bool v, bool h) {
        unsigned p3 = v ^ h, p2 = f ^ h, p1 = f ^ v, p0 = f ^ v ^ h;
        return uint16_t(0x200 | f << 8 | v << 7 | h << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2);
    }

    // Advance one clk_video cycle and drive the next word pair
    void step() {
        if (lines_.empty())
            begin_frame();
        if (word_ >= int(line_y_.size())) {
            word_ = 0;
            if (++line_ >= int(lines_.size())) {
                ++frame_;
                begin_frame();
            } else {
                build_line();
            }
        }
        y_ = line_y_[word_];
        c_ = line_c_[word_];
        ++word_;
    }

    uint16_t y() const { return y_; }
    uint16_t c() const { return c_; }

private:
    enum Kind {
        kEavXor, kSavXor, kLength, kMissing, kExtra, kEarly, kSyncLoss,
        kLumaEavXor, kLumaSavXor, kChromaEavXor, kChromaSavXor
    };
    struct Fault { Kind kind; int frame; int row; int value; };
    struct Line {
        bool vblank = true;
        int row = -1;
        int number = 0;
        int width_delta = 0;
        bool no_eav = false;
        bool no_sav = false;
        uint16_t eav_xor = 0;
        uint16_t sav_xor = 0;
        uint16_t eav_xor_y = 0;
        uint16_t sav_xor_y = 0;
        uint16_t eav_xor_c = 0;
        uint16_t sav_xor_c = 0;
    };

    void begin_frame() {
        if (format_change_) {
            format_ = pending_format_;
            format_change_ = false;
        }
        const Bt1120Format& f = format_;
        int bottom = f.total_lines - f.vblank_top - f.active_height;
        std::vector<int> rows;
        for (int r = 0; r < f.active_height; ++r)
            rows.push_back(r);

        // Apply line faults
        for (const Fault& fault : faults_) {
            if (fault.frame != frame_)
                continue;
            if (fault.kind == kMissing) {
                rows.erase(std::remove_if(rows.begin(), rows.end(), [&](int r) {
                    return r >= fault.row && r < fault.row + fault.value; }), rows.end());
            } else if (fault.kind == kExtra) {
                auto at = std::find(rows.begin(), rows.end(), fault.row);
                rows.insert(at, fault.value, fault.row);
            } else if (fault.kind == kEarly) {
                rows.erase(std::remove_if(rows.begin(), rows.end(), [&](int r) {
                    return r >= fault.row; }), rows.end());
            }
        }

        lines_.clear();
        for (int i = 0; i < f.vblank_top; ++i)
            lines_.push_back(Line());
        for (int r : rows) {
            Line line;
            line.vblank = false;
            line.row = r;
            lines_.push_back(line);
        }
        for (int i = 0; i < bottom; ++i)
            lines_.push_back(Line());
        for (size_t i = 0; i < lines_.size(); ++i)
            lines_[i].number = int(i) + 1;

        // Apply per-line faults
        for (const Fault& fault : faults_) {
            if (fault.frame != frame_)
                continue;
            for (size_t i = 0; i < lines_.size(); ++i) {
                if (lines_[i].row != fault.row)
                    continue;
                if (fault.kind == kEavXor)
                    lines_[i].eav_xor = uint16_t(fault.value);
                else if (fault.kind == kSavXor)
                    lines_[i].sav_xor = uint16_t(fault.value);
                else if (fault.kind == kLumaEavXor)
                    lines_[i].eav_xor_y = uint16_t(fault.value);
                else if (fault.kind == kLumaSavXor)
                    lines_[i].sav_xor_y = uint16_t(fault.value);
                else if (fault.kind == kChromaEavXor)
                    lines_[i].eav_xor_c = uint16_t(fault.value);
                else if (fault.kind == kChromaSavXor)
                    lines_[i].sav_xor_c = uint16_t(fault.value);
                else if (fault.kind == kLength)
                    lines_[i].width_delta = fault.value;
                else if (fault.kind == kSyncLoss)
                    for (int k = 0; k < fault.value && i + k < lines_.size(); ++k) {
                        lines_[i + k].no_sav = true;
                        if (i + k + 1 < lines_.size())
                            lines_[i + k + 1].no_eav = true;
                    }
                break;
            }
        }

        line_ = 0;
        build_line();
    }

    // Line-number words: bit 9 is the inverse of bit 8, so never a reserved code
    static void line_number_words(int number, uint16_t& ln0, uint16_t& ln1) {
        unsigned lo = number & 0x7f, hi = (number >> 7) & 0xf;
        ln0 = uint16_t(((~lo >> 6) & 1) << 9 | lo << 2);
        ln1 = uint16_t(1u << 9 | hi << 2);
    }

    // CRC over the previous line's active words and this line's LN words (x^18 + x^5 + x^4 + 1).
    // Capture ignores these words, and they have not been checked against another implementation.
    static void crc_update(uint32_t& crc, uint16_t word) {
        for (int b = 0; b < 10; ++b) {
            unsigned in = ((word >> b) & 1) ^ (crc & 1);
            crc >>= 1;
            if (in)
                crc ^= (1u << 17) | (1u << 13) | (1u << 12);
        }
    }

    static void crc_words(uint32_t crc, uint16_t& cr0, uint16_t& cr1) {
        unsigned lo = crc & 0x1ff, hi = (crc >> 9) & 0x1ff;
        cr0 = uint16_t(((~lo >> 8) & 1) << 9 | lo);
        cr1 = uint16_t(((~hi >> 8) & 1) << 9 | hi);
    }

    void build_line() {
        const Bt1120Format& f = format_;
        const Line& line = lines_[line_];
        if (line_hook_)
            line_hook_(frame_, line_, line.row);

        if (drift_ppm_ != 0.0) {
            period_ps_ *= 1.0 + drift_ppm_ * 1e-6;
            if (period_ps_ > drift_max_ps_ || period_ps_ < drift_min_ps_) {
                drift_ppm_ = -drift_ppm_;
                period_ps_ = std::clamp(period_ps_, drift_min_ps_, drift_max_ps_);
            }
        }

        int active = line.vblank ? f.active_width : f.active_width + line.width_delta;
        int total = f.total_width + (line.vblank ? 0 : line.width_delta);
        int blank = total - active - 8;
        bool v = line.vblank;
        line_y_.assign(size_t(total), kBlankY);
        line_c_.assign(size_t(total), kBlankC);

        // EAV, LN, CRC
        uint16_t ln0, ln1;
        line_number_words(line.number, ln0, ln1);
        uint32_t crc_y = crc_y_, crc_c = crc_c_;
        crc_update(crc_y, ln0);
        crc_update(crc_y, ln1);
        crc_update(crc_c, ln0);
        crc_update(crc_c, ln1);
        uint16_t cr0y, cr1y, cr0c, cr1c;
        crc_words(crc_y, cr0y, cr1y);
        crc_words(crc_c, cr0c, cr1c);
        int p = 0;
        if (!line.no_eav)
            put_trs(p, uint16_t(xyz(false, v, true) ^ (line.eav_xor << 2)), line.eav_xor_y, line.eav_xor_c);
        p += 4;
        line_y_[p] = ln0; line_c_[p++] = ln0;
        line_y_[p] = ln1; line_c_[p++] = ln1;
        line_y_[p] = cr0y; line_c_[p++] = cr0c;
        line_y_[p] = cr1y; line_c_[p++] = cr1c;

        // Horizontal blanking, SAV
        p = 4 + blank;
        if (!line.no_sav)
            put_trs(p, uint16_t(xyz(false, v, false) ^ (line.sav_xor << 2)), line.sav_xor_y, line.sav_xor_c);
        p += 4;

        // Active samples
        crc_y_ = 0;
        crc_c_ = 0;
        for (int x = 0; x < active; ++x, ++p) {
            uint16_t luma = kBlankY, chroma = kBlankC;
            if (!v) {
                luma = std::clamp<uint16_t>(luma_(frame_, line.row, x), 4, 1019);
                chroma = chroma_;
            }
            line_y_[p] = luma;
            line_c_[p] = chroma;
            crc_update(crc_y_, luma);
            crc_update(crc_c_, chroma);
        }
    }

    void put_trs(int p, uint16_t code, uint16_t luma_xor, uint16_t chroma_xor) {
        const uint16_t words[4] = {0x3ff, 0x000, 0x000, code};
        for (int i = 0; i < 4; ++i) {
            line_y_[size_t(p + i)] = words[i];
            line_c_[size_t(p + i)] = words[i];
        }
        line_y_[size_t(p + 3)] ^= uint16_t(luma_xor << 2);
        line_c_[size_t(p + 3)] ^= uint16_t(chroma_xor << 2);
    }

    Bt1120Format format_;
    Bt1120Format pending_format_;
    bool format_change_ = false;
    LumaSource luma_;
    LineHook line_hook_;
    uint16_t chroma_ = 0x200;

    bool lock_ = true;
    bool running_ = true;
    double period_ps_ = 1e12 / 148.5e6;
    double drift_ppm_ = 0.0;
    double drift_min_ps_ = 0.0;
    double drift_max_ps_ = 0.0;

    std::vector<Fault> faults_;
    std::vector<Line> lines_;
    std::vector<uint16_t> line_y_, line_c_;
    int frame_ = 0;
    int line_ = 0;
    int word_ = 0;
    uint32_t crc_y_ = 0, crc_c_ = 0;
    uint16_t y_ = kBlankY, c_ = kBlankC;
};

}  // namespace bvm
