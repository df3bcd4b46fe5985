// Result records

#include "bvm/record.h"

#include <iomanip>
#include <ostream>
#include <sstream>

namespace bvm {

uint32_t header_word(unsigned type, unsigned scale, unsigned length)
{
    return kRecordMarker << 24 | kRecordVersion << 20 | (type & 0xF) << 16 | (scale & 0xF) << 12 | (length & 0xFFF);
}

uint32_t identity_word(const FrameIdentity& id, uint8_t flags)
{
    return uint32_t(id.generation) << 24 | uint32_t(id.attempt) << 16 | uint32_t(id.slot) << 8 | flags;
}

RecordHeader Record::header() const
{
    if (words.size() < kHeaderWords)
        throw RecordError("record shorter than its header");
    RecordHeader h;
    h.type = words[0] >> 16 & 0xF;
    h.scale = words[0] >> 12 & 0xF;
    h.length = words[0] & 0xFFF;
    h.frame_number = words[1];
    h.generation = uint8_t(words[2] >> 24);
    h.attempt = uint8_t(words[2] >> 16);
    h.slot = uint8_t(words[2] >> 8);
    h.flags = uint8_t(words[2]);
    h.high = uint16_t(words[3] >> 16);
    h.low = uint16_t(words[3]);
    return h;
}

Record map_record(const FrameIdentity& id, int s, const ScaleResult& result)
{
    const size_t entries = size_t(result.nbx) * result.nby;
    if (result.map.size() != entries || (!result.count.empty() && result.count.size() != entries))
        throw RecordError("map of scale " + std::to_string(s) + " does not hold nbx x nby entries");

    Record record;
    const unsigned length = kHeaderWords + unsigned(entries);
    record.words = {header_word(kTypeMap, unsigned(s), length), id.frame_number,
                    identity_word(id, id.restart ? kFlagRestart : 0), uint32_t(result.nby) << 16 | result.nbx};
    for (size_t i = 0; i < entries; ++i) {
        const uint32_t count = result.count.empty() ? 0 : result.count[i];
        record.words.push_back(count << 8 | result.map[i]);
    }
    return record;
}

Record frame_record(const FrameIdentity& id, uint8_t flags, unsigned width, unsigned height,
                    const FrameScore& score)
{
    Record record;
    const uint8_t all_flags = uint8_t((flags & (kFlagDroppedMaps | kFlagRestart)) | (id.restart ? kFlagRestart : 0));
    record.words = {header_word(kTypeFrame, kFrameScaleField, kFrameRecordLength), id.frame_number,
                    identity_word(id, all_flags), (height & 0xFFFF) << 16 | (width & 0xFFFF)};
    for (int s = 0; s < kScales; ++s) {
        const ScaleResult& r = score.scales[s];
        if (score.enabled >> s & 1) {
            record.words.push_back((r.percentile & 0xFF) << 24 | (r.scored & 0xFFFFFF));
            record.words.push_back((r.percentile2 & 0xFF) << 24 | (r.masked & 0xFFFFFF));
        } else {
            record.words.push_back(0);
            record.words.push_back(0);
        }
    }
    record.words.push_back(score.score);
    record.words.push_back(score.score2);
    return record;
}

std::vector<Record> split_records(const std::vector<uint32_t>& words)
{
    std::vector<Record> records;
    size_t at = 0;
    while (at < words.size()) {
        const uint32_t w0 = words[at];
        const unsigned type = w0 >> 16 & 0xF;
        const unsigned length = w0 & 0xFFF;
        std::ostringstream where;
        where << "word " << at << " (0x" << std::hex << std::setw(8) << std::setfill('0') << w0 << ")";
        if (w0 >> 24 != kRecordMarker || (w0 >> 20 & 0xF) != kRecordVersion)
            throw RecordError("bad record header at " + where.str());
        if (length < kHeaderWords)
            throw RecordError("record length below header size at " + where.str());
        if (at + length > words.size())
            throw RecordError("record cut short at " + where.str());

        // Check the length against the record's own fields
        const uint32_t w2 = words[at + 2], w3 = words[at + 3];
        if (type == kTypeFrame && length != kFrameRecordLength)
            throw RecordError("frame record of length " + std::to_string(length) + " at " + where.str());
        if (type == kTypeMap && length != kHeaderWords + (w3 & 0xFFFF) * (w3 >> 16))
            throw RecordError("map record length does not match its block counts at " + where.str());
        if (type == kTypeMap && (w2 & 0xFF & ~uint32_t(kFlagRestart)) != 0)
            throw RecordError("map record with a flag other than restart at " + where.str());
        if ((w2 & 0xC0) != 0)
            throw RecordError("reserved flag bits set at " + where.str());

        records.push_back(Record{std::vector<uint32_t>(words.begin() + at, words.begin() + at + length)});
        at += length;
    }
    return records;
}

void dump_record(std::ostream& out, const Record& record)
{
    const RecordHeader h = record.header();
    out << (h.type == kTypeFrame ? "frame" : h.type == kTypeMap ? "map" : "unknown") << " record";
    if (h.type == kTypeMap)
        out << " scale " << h.scale;
    out << ": frame " << h.frame_number << ", generation " << unsigned(h.generation) << ", attempt "
        << unsigned(h.attempt) << ", slot " << unsigned(h.slot) << ", length " << h.length
        << (h.restarted() ? ", restarted" : "") << "\n";

    if (h.type == kTypeFrame) {
        out << "  size " << h.low << " x " << h.high << ", dropped maps 0x" << std::hex
            << unsigned(h.flags & kFlagDroppedMaps) << std::dec << "\n";
        for (int s = 0; s < kScales && kHeaderWords + 2 * s + 1 < record.words.size(); ++s) {
            const uint32_t a = record.words[kHeaderWords + 2 * s];
            const uint32_t b = record.words[kHeaderWords + 2 * s + 1];
            out << "  scale " << s << ": P " << (a >> 24) << ", P2 " << (b >> 24) << ", scored " << (a & 0xFFFFFF)
                << ", masked " << (b & 0xFFFFFF) << "\n";
        }
        if (record.words.size() == kFrameRecordLength)
            out << "  score " << record.words[kFrameScoreWord] << ", score2 " << record.words[kFrameScore2Word]
                << "\n";
        return;
    }

    if (h.type == kTypeMap) {
        out << "  blocks " << h.low << " x " << h.high << ", max_vis then count\n";
        for (unsigned shift : {0u, 8u}) {
            for (unsigned by = 0; by < h.high; ++by) {
                out << " ";
                for (unsigned bx = 0; bx < h.low; ++bx) {
                    size_t i = kHeaderWords + size_t(by) * h.low + bx;
                    out << " " << std::setw(3) << (i < record.words.size() ? record.words[i] >> shift & 0xFF : 0);
                }
                out << "\n";
            }
        }
        return;
    }

    for (size_t i = 0; i < record.words.size(); ++i)
        out << "  " << std::hex << std::setw(8) << std::setfill('0') << record.words[i] << std::dec
            << std::setfill(' ') << "\n";
}

}  // namespace bvm
