// Luma image
#pragma once

#include <cstdint>
#include <vector>

namespace bvm {

struct Image {
    unsigned width = 0;
    unsigned height = 0;
    std::vector<uint16_t> pixels;

    Image() = default;
    Image(unsigned w, unsigned h, uint16_t fill = 0) : width(w), height(h), pixels(size_t(w) * h, fill) {}

    uint16_t at(unsigned x, unsigned y) const { return pixels[size_t(y) * width + x]; }
    uint16_t& at(unsigned x, unsigned y) { return pixels[size_t(y) * width + x]; }
    bool operator==(const Image& other) const
    {
        return width == other.width && height == other.height && pixels == other.pixels;
    }
};

}  // namespace bvm
