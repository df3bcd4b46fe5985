// Block register map
#pragma once

#include <cstdint>

namespace bvm {

namespace reg {
constexpr uint16_t kBlockId = 0x000;
constexpr uint16_t kRecordVersion = 0x004;
constexpr uint16_t kControl = 0x008;
constexpr uint16_t kCommit = 0x00C;
constexpr uint16_t kStatus = 0x010;
constexpr uint16_t kFrameCount = 0x014;
constexpr uint16_t kDroppedFrames = 0x018;
constexpr uint16_t kDroppedRecords = 0x01C;
constexpr uint16_t kDroppedPixels = 0x020;
constexpr uint16_t kFormatErrors = 0x024;
constexpr uint16_t kFormat = 0x028;
constexpr uint16_t kScaleEnable = 0x02C;
constexpr uint16_t kPercentile = 0x030;
constexpr uint16_t kProbeSelect = 0x034;
constexpr uint16_t kPercentile2 = 0x038;
constexpr uint16_t kPersistThreshold = 0x03C;
constexpr uint16_t kGradThreshold = 0x040;
constexpr uint16_t kScaleWeight = 0x060;
constexpr uint16_t kDecimH = 0x080;
constexpr uint16_t kDecimV = 0x084;
constexpr uint16_t kDecimShift = 0x0A0;
constexpr uint16_t kContrastAddr = 0x100;
constexpr uint16_t kContrastData = 0x104;

constexpr uint32_t kBlockIdValue = 0x42564D01;
constexpr uint32_t kRecordVersionValue = 2;
constexpr unsigned kContrastAllScales = 7;
constexpr uint32_t kContrastAddrMask = 0x7FFF;

// CONTRAST_ADDR of entry v of step k (1 to 4) in a scale, 7 for every scale
inline uint32_t contrast_addr(unsigned scale, unsigned step, unsigned entry)
{
    return (scale & 7) << 12 | ((step - 1) & 3) << 10 | (entry & 0x3FF);
}

inline uint16_t grad_threshold(int s) { return uint16_t(kGradThreshold + 4 * s); }
inline uint16_t scale_weight(int s) { return uint16_t(kScaleWeight + 4 * s); }
inline uint16_t decim_h(int k) { return uint16_t(kDecimH + 8 * k); }
inline uint16_t decim_v(int k) { return uint16_t(kDecimV + 8 * k); }
}  // namespace reg

}  // namespace bvm
