// Block parameters
#pragma once

#include <array>
#include <cstdint>

namespace bvm {

constexpr int kScales = 5;
constexpr int kContrastEntries = 1024;
constexpr int kSteps = 4;
constexpr unsigned kCodeMax = 1023;
constexpr int kWindow = 15;
constexpr int kHalfWindow = 7;
constexpr int kBins = 32;
constexpr int kVisLevels = 256;
constexpr unsigned kMaxWidth = 1920;
constexpr unsigned kMaxHeight = 1080;
constexpr unsigned kMinWidth = 240;
constexpr unsigned kMinHeight = 240;
constexpr unsigned kWidthStep = 48;

// One step table, and the four of a scale with step k at index k - 1
using ContrastTable = std::array<uint16_t, kContrastEntries>;
using ContrastSteps = std::array<ContrastTable, kSteps>;
using Taps = std::array<uint8_t, 4>;

constexpr uint32_t kContrastNumerator = 594176;

ContrastTable default_contrast_table(unsigned step);
ContrastSteps default_contrast_tables();

// A default table built the way the block fills it after reset, and the cycles that takes
ContrastTable stepped_contrast_table(unsigned step, uint32_t* cycles);
ContrastSteps stepped_contrast_tables(uint32_t* cycles);

// True when C[k+1][v] >= C[k][v] for every k and v
bool contrast_steps_ordered(const ContrastSteps& tables);

struct Params {
    unsigned width = kMaxWidth;
    unsigned height = kMaxHeight;
    uint8_t scale_enable = 0x1F;
    uint16_t percentile = 655;
    uint16_t percentile2 = 6554;
    uint8_t persist_threshold = 32;
    std::array<uint16_t, kScales> grad_threshold{48, 48, 48, 48, 48};
    std::array<uint8_t, kScales> scale_weight{1, 1, 1, 1, 1};
    std::array<Taps, kScales - 1> decim_h{{{1, 3, 3, 1}, {1, 3, 3, 1}, {1, 3, 3, 1}, {1, 3, 3, 1}}};
    std::array<Taps, kScales - 1> decim_v{{{1, 3, 3, 1}, {1, 3, 3, 1}, {1, 3, 3, 1}, {1, 3, 3, 1}}};
    std::array<uint8_t, kScales - 1> decim_shift{4, 4, 4, 4};
    std::array<ContrastSteps, kScales> contrast;

    Params();
    bool operator==(const Params& other) const;
    bool operator!=(const Params& other) const { return !(*this == other); }
};

bool format_is_valid(unsigned width, unsigned height);

inline unsigned scale_width(unsigned width, int s) { return width >> s; }
inline unsigned scale_height(unsigned height, int s) { return height >> s; }
inline unsigned block_size(int s) { return 64u >> s; }
inline unsigned blocks_across(unsigned width, int s)
{
    return (scale_width(width, s) + block_size(s) - 1) / block_size(s);
}
inline unsigned blocks_down(unsigned height, int s)
{
    return (scale_height(height, s) + block_size(s) - 1) / block_size(s);
}

}  // namespace bvm
