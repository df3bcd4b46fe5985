// Pool rank search
#pragma once
#include <algorithm>
#include <cstdint>
#include <vector>

// Take the largest level that at least K centres reach
inline unsigned rank_level(const std::vector<uint32_t>& hist, uint64_t scored, unsigned quantile)
{
    const uint64_t rank = std::max<uint64_t>(1, (scored * quantile) >> 16);
    uint64_t sum = 0;
    for (int level = 255; level >= 0; level--) {
        sum += hist[level];
        if (sum >= rank) return unsigned(level);
    }
    return 0u;
}
