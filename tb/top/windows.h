// Clock phase and sampling window models
#pragma once

#include <cstdint>
#include <string>

#include "sdram.h"

namespace top {

// One steppable PLL output, followed from the dynamic phase ports. A step is taken on the falling edge of
// PHASESTEP, PHASEDIR 0 moves the output one VCO phase later, and the offset counts modulo the period.
class PhaseTrack {
public:
    PhaseTrack(const char* clock, unsigned steps, unsigned select) : clock_(clock), steps_(steps), select_(select) {}

    // Take the ports after a clk_ref edge. Returns true when the edge took a step.
    bool sample(unsigned select, bool direction, bool step)
    {
        bool stepped = false;
        if (step && !step_) {
            pulse_select_ = select;
            pulse_direction_ = direction;
            check_select(select, "rises");
        } else if (!step && step_) {
            if (select != pulse_select_ || direction != pulse_direction_)
                fail("PHASESEL or PHASEDIR changed while PHASESTEP was high");
            if (check_select(select, "falls")) {
                offset_ = direction ? (offset_ + steps_ - 1) % steps_ : (offset_ + 1) % steps_;
                ++(direction ? down_ : up_);
                stepped = true;
            }
        } else if (step && (select != pulse_select_ || direction != pulse_direction_)) {
            fail("PHASESEL or PHASEDIR changed while PHASESTEP was high");
        }
        step_ = step;
        return stepped;
    }

    const char* clock() const { return clock_; }
    unsigned steps() const { return steps_; }
    unsigned offset() const { return offset_; }
    uint64_t steps_up() const { return up_; }
    uint64_t steps_down() const { return down_; }
    bool pulse_high() const { return step_; }

    // A fault seen since the last call, or an empty text
    std::string take_fault()
    {
        std::string text;
        text.swap(fault_);
        return text;
    }

private:
    bool check_select(unsigned select, const char* edge)
    {
        if (select == select_)
            return true;
        static const char* const names[4] = {"CLKOS", "CLKOS2", "CLKOS3", "CLKOP, the feedback output"};
        fail(std::string("PHASESTEP ") + edge + " with PHASESEL " + std::to_string(select) + " (" + names[select & 3] +
             "), only " + names[select_ & 3] + " may be stepped");
        return false;
    }

    void fail(const std::string& text)
    {
        if (fault_.empty())
            fault_ = std::string(clock_) + ": " + text;
    }

    const char* clock_;
    unsigned steps_;
    unsigned select_;
    unsigned offset_ = 0;
    bool step_ = false;
    unsigned pulse_select_ = 0;
    bool pulse_direction_ = false;
    uint64_t up_ = 0;
    uint64_t down_ = 0;
    std::string fault_;
};

// A run of passing offsets round the period, from first for width steps
struct PhaseWindow {
    unsigned steps = 0;
    unsigned first = 0;
    unsigned width = 0;

    bool contains(unsigned offset) const { return (offset + steps - first) % steps < width; }

    // The centre, taken as the lower middle step of an even width, as the host tool takes it
    unsigned centre() const { return (first + (width - 1) / 2) % steps; }
    unsigned last() const { return (first + width - 1) % steps; }

    // Shortest distance round the period
    unsigned distance(unsigned offset) const
    {
        const unsigned d = (offset + steps - centre()) % steps;
        return d < steps - d ? d : steps - d;
    }

    PhaseWindow widened(unsigned margin) const { return {steps, (first + steps - margin) % steps, width + 2 * margin}; }

    std::string text() const
    {
        return std::to_string(width) + " steps " + std::to_string(first) + " to " + std::to_string(last()) +
               ", centre " + std::to_string(centre());
    }
};

// The SDRAM pin clock windows. Outside the read window the model's read data is noise. Outside the wider command
// window the part mis-samples row and column addresses, and at one failing step it takes a mode register set with
// CAS latency 2. The mode register set and the command lines are left alone, because a mis-sampled command would
// stop the model's protocol checks from judging the rest of the run.
class SdramWindows {
public:
    PhaseWindow read;
    PhaseWindow command;
    int stray_step = -1;
    bool stray_kept = false;

    void apply(unsigned offset, bfm::SdramPins& pins, bfm::SdramModel& model)
    {
        if (offset != visited_) {
            visited_ = offset;
            stray_taken_ = false;
        }
        model.capture_fails = !read.contains(offset);

        // Take a stray mode register set again after every real one, as a part that is never reloaded would keep it
        const bool selected = pins.cke && !pins.cs_n;
        const unsigned code = unsigned(pins.ras_n) << 2 | unsigned(pins.cas_n) << 1 | unsigned(pins.we_n);
        if (stray_kept && reload_due_) {
            model.take_stray_mode_register(kStrayMode);
            reload_due_ = false;
        }
        if (stray_kept && strays_ != 0 && selected && code == 0b000)
            reload_due_ = true;

        if (command.contains(offset) || !selected)
            return;
        if (code == 0b011) {
            pins.a ^= 0x0A5;
            ++missampled_;
        } else if (code == 0b101 || code == 0b100) {
            pins.a ^= 0x028;
            ++missampled_;
            if (int(offset) == stray_step && !stray_taken_) {
                model.take_stray_mode_register(kStrayMode);
                stray_taken_ = true;
                ++strays_;
            }
        }
    }

    uint64_t missampled() const { return missampled_; }
    uint64_t strays() const { return strays_; }

private:
    static constexpr uint32_t kStrayMode = 0x023;

    unsigned visited_ = ~0u;
    bool stray_taken_ = false;
    bool reload_due_ = false;
    uint64_t missampled_ = 0;
    uint64_t strays_ = 0;
};

// The capture window of clk_video. Outside it the sampled XYZ word of every timing code has a protection bit
// flipped on both channels, so that the codes are still found and fail their protection check.
class VideoWindow {
public:
    PhaseWindow window;

    void apply(unsigned offset, uint16_t& luma, uint16_t& chroma)
    {
        const bool luma_code = luma_.code();
        const bool chroma_code = chroma_.code();
        luma_.push(luma);
        chroma_.push(chroma);
        if (window.contains(offset))
            return;
        if (luma_code) {
            luma ^= 0x004;
            ++flipped_;
        }
        if (chroma_code) {
            chroma ^= 0x004;
            ++flipped_;
        }
    }

    uint64_t flipped() const { return flipped_; }

private:
    // The last three words of one channel, to find the XYZ word after 0x3FF, 0x000, 0x000
    struct Preamble {
        uint16_t words[3] = {0, 0, 0};
        bool code() const { return words[0] == 0x3FF && words[1] == 0 && words[2] == 0; }
        void push(uint16_t word)
        {
            words[0] = words[1];
            words[1] = words[2];
            words[2] = word;
        }
    };

    Preamble luma_;
    Preamble chroma_;
    uint64_t flipped_ = 0;
};

}  // namespace top
