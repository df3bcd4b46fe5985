// Synthetic content
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "bvm/image.h"
#include "bvm/io.h"
#include "bvm/params.h"

namespace bvm {

struct CaseSpec {
    std::string name;
    std::string generator;
    uint64_t seed = 1;
    unsigned width = 240;
    unsigned height = 240;
    unsigned frames = 1;
    std::vector<bool> restart;
    KeyValues options;
    KeyValues expect;
    KeyValues expect_min;
    Params params;
};

CaseSpec read_case(const std::string& path);
CaseSpec make_case(const std::string& generator, uint64_t seed, unsigned width, unsigned height,
                   const KeyValues& options = {});
// Frame index of a case. The file generator reads frame first + index of the raw frame file at its path.
Image generate_frame(const CaseSpec& spec, unsigned index);

// Restart bits of a list of frame indices such as "0, 3, 7", one bit per frame
std::vector<bool> parse_restart_list(const std::string& key, const std::string& list, unsigned frames);
std::vector<std::string> generator_names();

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next();
    unsigned below(unsigned bound) { return unsigned(next() % bound); }

private:
    uint64_t state_;
};

}  // namespace bvm
