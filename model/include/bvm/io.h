// File formats
#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "bvm/image.h"
#include "bvm/params.h"

namespace bvm {

class FormatError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

using KeyValues = std::map<std::string, std::string>;

KeyValues read_key_values(const std::string& path);
uint64_t parse_number(const std::string& key, const std::string& value);
bool apply_param(Params& params, const std::string& key, const std::string& value, const std::string& folder);
Params read_params(const std::string& path);
ContrastTable read_contrast_file(const std::string& path);

std::vector<Image> read_raw_frames(const std::string& path, unsigned width, unsigned height);
void write_raw_frames(const std::string& path, const std::vector<Image>& frames);
std::vector<uint32_t> read_words(const std::string& path);
void write_words(const std::string& path, const std::vector<uint32_t>& words);

}  // namespace bvm
