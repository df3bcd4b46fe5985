// Block parameters

#include "bvm/params.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace bvm {

namespace {

void check_step(unsigned step)
{
    if (step < 1 || step > unsigned(kSteps))
        throw std::invalid_argument("contrast step " + std::to_string(step) + " outside 1 to 4");
}

}  // namespace

ContrastTable default_contrast_table(unsigned step)
{
    check_step(step);
    ContrastTable table{};
    for (unsigned v = 0; v < kContrastEntries; ++v)
        table[v] = uint16_t(step * kContrastNumerator / (v + 256u));
    return table;
}

ContrastSteps default_contrast_tables()
{
    ContrastSteps tables{};
    for (unsigned k = 1; k <= unsigned(kSteps); ++k)
        tables[k - 1] = default_contrast_table(k);
    return tables;
}

ContrastTable stepped_contrast_table(unsigned step, uint32_t* cycles)
{
    check_step(step);

    // Start from C[k][0] = k * 594176 / 256 with no remainder
    ContrastTable table{};
    int32_t quotient = int32_t(step * kContrastNumerator / 256u);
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

ContrastSteps stepped_contrast_tables(uint32_t* cycles)
{
    // Run the four dividers side by side, so the fill lasts as long as the slowest
    ContrastSteps tables{};
    uint32_t longest = 0;
    for (unsigned k = 1; k <= unsigned(kSteps); ++k) {
        uint32_t count = 0;
        tables[k - 1] = stepped_contrast_table(k, &count);
        longest = std::max(longest, count);
    }
    if (cycles)
        *cycles = longest;
    return tables;
}

bool contrast_steps_ordered(const ContrastSteps& tables)
{
    for (int k = 1; k < kSteps; ++k)
        for (int v = 0; v < kContrastEntries; ++v)
            if (tables[k][v] < tables[k - 1][v])
                return false;
    return true;
}

Params::Params()
{
    contrast.fill(default_contrast_tables());
}

bool Params::operator==(const Params& other) const
{
    return width == other.width && height == other.height && scale_enable == other.scale_enable &&
           percentile == other.percentile && percentile2 == other.percentile2 &&
           persist_threshold == other.persist_threshold && grad_threshold == other.grad_threshold &&
           scale_weight == other.scale_weight && decim_h == other.decim_h && decim_v == other.decim_v &&
           decim_shift == other.decim_shift && contrast == other.contrast;
}

bool format_is_valid(unsigned width, unsigned height)
{
    return width % kWidthStep == 0 && width >= kMinWidth && width <= kMaxWidth && height >= kMinHeight &&
           height <= kMaxHeight;
}

}  // namespace bvm
