// Block parameters

#include "bvm/params.h"

namespace bvm {

ContrastTable default_contrast_table()
{
    ContrastTable table{};
    for (unsigned v = 0; v < kContrastEntries; ++v) {
        uint32_t c = 2376704u / (v + 256u);
        table[v] = uint16_t(c > 65535u ? 65535u : c);
    }
    return table;
}

ContrastTable stepped_contrast_table(uint32_t* cycles)
{
    // Start from C[0] = 2376704 / 256 with no remainder
    ContrastTable table{};
    int32_t quotient = 9284;
    int32_t remainder = 0;
    uint32_t count = 0;
    unsigned entry = 0;
    while (entry < unsigned(kContrastEntries)) {
        ++count;

        // Take one divisor back while the remainder is negative
        if (remainder < 0) {
            remainder += int32_t(entry) + 256;
            --quotient;
            continue;
        }

        // Write the entry and move to the next divisor
        table[entry] = uint16_t(quotient);
        remainder -= quotient;
        ++entry;
    }
    if (cycles)
        *cycles = count;
    return table;
}

Params::Params()
{
    contrast.fill(default_contrast_table());
}

bool Params::operator==(const Params& other) const
{
    return width == other.width && height == other.height && scale_enable == other.scale_enable &&
           percentile == other.percentile && grad_threshold == other.grad_threshold &&
           scale_weight == other.scale_weight && decim_h == other.decim_h && decim_v == other.decim_v &&
           decim_shift == other.decim_shift && contrast == other.contrast;
}

bool format_is_valid(unsigned width, unsigned height)
{
    return width % kWidthStep == 0 && width >= kMinWidth && width <= kMaxWidth && height >= kMinHeight &&
           height <= kMaxHeight;
}

}  // namespace bvm
