// Result records
#pragma once

#include <cstdint>
#include <iosfwd>
#include <stdexcept>
#include <string>
#include <vector>

#include "bvm/algorithm.h"

namespace bvm {

constexpr uint32_t kRecordMarker = 0xB5;
constexpr unsigned kRecordVersion = 2;
constexpr unsigned kTypeFrame = 1;
constexpr unsigned kTypeMap = 2;
constexpr unsigned kFrameScaleField = 0xF;
constexpr unsigned kHeaderWords = 4;
constexpr unsigned kFrameRecordLength = kHeaderWords + 2 * kScales + 2;
constexpr unsigned kFrameScoreWord = kHeaderWords + 2 * kScales;
constexpr unsigned kFrameScore2Word = kFrameScoreWord + 1;

// Flags of w2
constexpr uint8_t kFlagDroppedMaps = 0x1F;
constexpr uint8_t kFlagRestart = 0x20;

struct RecordHeader {
    unsigned type = 0;
    unsigned scale = 0;
    unsigned length = 0;
    uint32_t frame_number = 0;
    uint8_t generation = 0;
    uint8_t attempt = 0;
    uint8_t slot = 0;
    uint8_t flags = 0;
    uint16_t high = 0;
    uint16_t low = 0;

    bool restarted() const { return flags & kFlagRestart; }
};

struct Record {
    std::vector<uint32_t> words;

    RecordHeader header() const;
    bool operator==(const Record& other) const { return words == other.words; }
    bool operator!=(const Record& other) const { return words != other.words; }
};

class RecordError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

struct FrameIdentity {
    uint32_t frame_number = 0;
    uint8_t generation = 0;
    uint8_t attempt = 0;
    uint8_t slot = 0;
    bool restart = false;
};

uint32_t header_word(unsigned type, unsigned scale, unsigned length);
uint32_t identity_word(const FrameIdentity& id, uint8_t flags);
Record map_record(const FrameIdentity& id, int s, const ScaleResult& result);

// Flags bits 5:0 are taken as given, and id.restart sets bit 5 as well
Record frame_record(const FrameIdentity& id, uint8_t flags, unsigned width, unsigned height,
                    const FrameScore& score);

std::vector<Record> split_records(const std::vector<uint32_t>& words);
void dump_record(std::ostream& out, const Record& record);

}  // namespace bvm
