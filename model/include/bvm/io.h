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

// Parameter keys sort by how specific they are, so that applying a map in order lets
// contrast<s>_step<k> win over contrast_step<k> whatever the key names
struct KeyOrder {
    bool operator()(const std::string& a, const std::string& b) const;
};

using KeyValues = std::map<std::string, std::string, KeyOrder>;

KeyValues read_key_values(const std::string& path);
uint64_t parse_number(const std::string& key, const std::string& value);
bool apply_param(Params& params, const std::string& key, const std::string& value, const std::string& folder);
Params read_params(const std::string& path);
std::vector<uint16_t> read_table_entries(const std::string& path, size_t entries);
ContrastSteps read_contrast_file(const std::string& path);
ContrastTable read_contrast_step_file(const std::string& path);

std::vector<Image> read_raw_frames(const std::string& path, unsigned width, unsigned height);
void write_raw_frames(const std::string& path, const std::vector<Image>& frames);
std::vector<uint32_t> read_words(const std::string& path);
void write_words(const std::string& path, const std::vector<uint32_t>& words);

}  // namespace bvm
