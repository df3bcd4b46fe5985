// Block transaction model

#include "bvm/block.h"

#include <stdexcept>
#include <string>

namespace bvm {

namespace {

uint32_t pack_taps(const Taps& taps)
{
    return uint32_t(taps[0]) | uint32_t(taps[1]) << 8 | uint32_t(taps[2]) << 16 | uint32_t(taps[3]) << 24;
}

Taps unpack_taps(uint32_t data)
{
    return Taps{uint8_t(data), uint8_t(data >> 8), uint8_t(data >> 16), uint8_t(data >> 24)};
}

uint32_t pack_shifts(const std::array<uint8_t, kScales - 1>& shifts)
{
    uint32_t data = 0;
    for (int k = 0; k < kScales - 1; ++k)
        data |= uint32_t(shifts[k] & 0xF) << (4 * k);
    return data;
}

bool is_counter_or_id(uint16_t addr)
{
    switch (addr) {
    case reg::kBlockId:
    case reg::kRecordVersion:
    case reg::kStatus:
    case reg::kFrameCount:
    case reg::kDroppedFrames:
    case reg::kDroppedRecords:
    case reg::kDroppedPixels:
    case reg::kFormatErrors:
        return true;
    default:
        return false;
    }
}

int indexed(uint16_t addr, uint16_t base, unsigned stride, int count)
{
    if (addr < base || (addr - base) % stride != 0)
        return -1;
    unsigned index = (addr - base) / stride;
    return index < unsigned(count) ? int(index) : -1;
}

}  // namespace

std::vector<RegWrite> param_writes(const Params& params, bool tables)
{
    std::vector<RegWrite> writes;
    writes.push_back({reg::kFormat, uint32_t(params.height) << 16 | params.width});
    writes.push_back({reg::kScaleEnable, params.scale_enable});
    writes.push_back({reg::kPercentile, params.percentile});
    writes.push_back({reg::kPercentile2, params.percentile2});
    writes.push_back({reg::kPersistThreshold, params.persist_threshold});
    for (int s = 0; s < kScales; ++s) {
        writes.push_back({reg::grad_threshold(s), params.grad_threshold[s]});
        writes.push_back({reg::scale_weight(s), params.scale_weight[s]});
    }
    for (int k = 0; k < kScales - 1; ++k) {
        writes.push_back({reg::decim_h(k), pack_taps(params.decim_h[k])});
        writes.push_back({reg::decim_v(k), pack_taps(params.decim_v[k])});
    }
    writes.push_back({reg::kDecimShift, pack_shifts(params.decim_shift)});
    if (!tables)
        return writes;

    // Load the four steps of every scale at once when the scales agree
    bool same = true;
    for (int s = 1; s < kScales; ++s)
        same = same && params.contrast[s] == params.contrast[0];
    for (int s = 0; s < kScales; ++s) {
        writes.push_back({reg::kContrastAddr, uint32_t(same ? reg::kContrastAllScales : s) << 12});
        for (const ContrastTable& table : params.contrast[s])
            for (uint16_t c : table)
                writes.push_back({reg::kContrastData, c});
        if (same)
            break;
    }
    return writes;
}

std::vector<Record> score_frames(const std::vector<Image>& frames, const Params& params, const RunOptions& options)
{
    if (!options.restart.empty() && options.restart.size() != frames.size())
        throw std::invalid_argument("restart bits given for " + std::to_string(options.restart.size()) + " of " +
                                    std::to_string(frames.size()) + " frames");
    Block block(options.scales_built);
    block.set_compute_all(options.compute_all);
    block.set_result_port(options.result_space, true);

    // Configure through the registers as a host would
    for (const RegWrite& w : param_writes(params, true))
        if (!block.reg_write(w.addr, w.data))
            throw std::invalid_argument("register write refused at address " + std::to_string(w.addr));
    block.reg_write(reg::kCommit, 1);

    std::vector<Record> records;
    for (size_t f = 0; f < frames.size(); ++f) {
        const Image& frame = frames[f];
        if (frame.width != params.width || frame.height != params.height)
            throw std::invalid_argument("frame " + std::to_string(f) + " does not match the parameter format");
        const bool restart = !options.restart.empty() && options.restart[f];
        for (unsigned y = 0; y < frame.height; ++y)
            for (unsigned x = 0; x < frame.width; ++x)
                block.pixel(frame.at(x, y), x == 0 && y == 0, x + 1 == frame.width, false, uint16_t(f), restart);
        block.clock(kCopyPendingCycles);
        for (Record& record : block.take_records())
            records.push_back(std::move(record));
        if (options.scores)
            options.scores->push_back(block.last_score());
    }
    return records;
}

Block::Block(uint8_t scales_built) : scales_built_(scales_built & 0x1F)
{
    reset();
}

void Block::reset()
{
    // Fill both banks with the stepped dividers
    uint32_t fill = 0;
    const ContrastSteps filled = stepped_contrast_tables(&fill);
    active_ = Params();
    active_.contrast.fill(filled);
    shadow_ = active_;
    generation_ = 0;
    armed_ = false;
    copy_left_ = 0;
    fill_left_ = fill;
    control_ = 1;
    probe_select_ = 0;
    contrast_addr_ = 0;
    refused_start_ = false;
    restart_pending_ = true;
    counters_ = Counters();
    in_frame_ = false;
    x_ = 0;
    y_ = 0;
    for (std::vector<uint8_t>& counts : counts_)
        counts.clear();
}

void Block::set_result_port(unsigned space, bool ready)
{
    result_space_ = space & 0x1FFF;
    result_ready_ = ready;
}

void Block::clock(uint64_t cycles)
{
    copy_left_ = cycles >= copy_left_ ? 0 : copy_left_ - uint32_t(cycles);
    fill_left_ = cycles >= fill_left_ ? 0 : fill_left_ - uint32_t(cycles);
    refused_start_ = false;
}

std::vector<Record> Block::take_records()
{
    std::vector<Record> out;
    out.swap(records_);
    return out;
}

bool Block::reg_write(uint16_t addr, uint32_t data)
{
    if (addr == reg::kControl) {
        const bool was_enabled = enabled();
        control_ = data & 1;
        if (!enabled() && in_frame_)
            discard_frame();

        // Apply the commit when enable is cleared in the swap cycle, because the block swaps before the write takes
        // effect. copy_left_ outlasts the block's copy by one cycle, so 1 already counts as idle.
        if (was_enabled && !enabled() && refused_start_ && armed_ && !in_frame_ && copy_left_ <= 1 && fill_left_ == 0)
            apply_commit(kCopyPendingCycles + 1);
        return true;
    }
    if (addr == reg::kCommit) {
        if (data & 1)
            armed_ = true;
        return true;
    }
    if (addr == reg::kProbeSelect) {
        probe_select_ = data;
        return true;
    }
    if (addr == reg::kContrastAddr) {
        contrast_addr_ = data & reg::kContrastAddrMask;
        return true;
    }
    if (is_counter_or_id(addr))
        return false;
    return write_shadow(addr, data);
}

bool Block::write_shadow(uint16_t addr, uint32_t data)
{
    const int threshold = indexed(addr, reg::kGradThreshold, 4, kScales);
    const int weight = indexed(addr, reg::kScaleWeight, 4, kScales);
    const int taps_h = indexed(addr, reg::kDecimH, 8, kScales - 1);
    const int taps_v = indexed(addr, reg::kDecimV, 8, kScales - 1);
    const bool known = addr == reg::kFormat || addr == reg::kScaleEnable || addr == reg::kPercentile ||
                       addr == reg::kPercentile2 || addr == reg::kPersistThreshold || addr == reg::kDecimShift ||
                       addr == reg::kContrastData || threshold >= 0 || weight >= 0 || taps_h >= 0 || taps_v >= 0;
    if (!known || commit_pending())
        return false;

    if (addr == reg::kFormat) {
        const unsigned width = data & 0xFFFF, height = data >> 16;
        if (!format_is_valid(width, height))
            return false;
        shadow_.width = width;
        shadow_.height = height;
    } else if (addr == reg::kScaleEnable) {
        shadow_.scale_enable = uint8_t(data & 0x1F);
    } else if (addr == reg::kPercentile) {
        shadow_.percentile = uint16_t(data);
    } else if (addr == reg::kPercentile2) {
        shadow_.percentile2 = uint16_t(data);
    } else if (addr == reg::kPersistThreshold) {
        shadow_.persist_threshold = uint8_t(data);
    } else if (addr == reg::kDecimShift) {
        for (int k = 0; k < kScales - 1; ++k)
            shadow_.decim_shift[k] = uint8_t(data >> (4 * k) & 0xF);
    } else if (addr == reg::kContrastData) {
        // An accepted table access waits for the fill, so it completes after it
        fill_left_ = 0;
        const ContrastAddress at = contrast_address();
        for (int s = 0; s < kScales; ++s)
            if (at.scale == reg::kContrastAllScales || at.scale == unsigned(s))
                shadow_.contrast[s][at.step][at.entry] = uint16_t(data);
        advance_contrast_address();
    } else if (threshold >= 0) {
        shadow_.grad_threshold[threshold] = uint16_t(data & 0x1FFF);
    } else if (weight >= 0) {
        shadow_.scale_weight[weight] = uint8_t(data);
    } else if (taps_h >= 0) {
        shadow_.decim_h[taps_h] = unpack_taps(data);
    } else {
        shadow_.decim_v[taps_v] = unpack_taps(data);
    }
    return true;
}

RegRead Block::reg_read(uint16_t addr)
{
    switch (addr) {
    case reg::kBlockId:
        return {reg::kBlockIdValue, false};
    case reg::kRecordVersion:
        return {reg::kRecordVersionValue, false};
    case reg::kControl:
        return {control_, false};
    case reg::kCommit:
        return {commit_pending() ? 1u : 0u, false};
    case reg::kStatus:
        return {uint32_t(generation_) | uint32_t(in_frame_) << 8 | uint32_t(table_fill_running()) << 10, false};
    case reg::kFrameCount:
        return {counters_.frames_started, false};
    case reg::kDroppedFrames:
        return {counters_.dropped_frames, false};
    case reg::kDroppedRecords:
        return {counters_.dropped_records, false};
    case reg::kDroppedPixels:
        return {counters_.dropped_pixels, false};
    case reg::kFormatErrors:
        return {counters_.format_errors, false};
    case reg::kProbeSelect:
        return {probe_select_, false};
    case reg::kContrastAddr:
        return {contrast_addr_, false};
    case reg::kContrastData: {
        const ContrastAddress at = contrast_address();
        const unsigned table = at.scale < unsigned(kScales) ? at.scale : 0;
        fill_left_ = 0;
        advance_contrast_address();
        if (!(scales_built_ >> table & 1))
            return {0, false};
        return {shadow_.contrast[table][at.step][at.entry], false};
    }
    default:
        return read_shadow(addr);
    }
}

Block::ContrastAddress Block::contrast_address() const
{
    return {contrast_addr_ >> 12 & 7, contrast_addr_ >> 10 & 3, contrast_addr_ & 0x3FF};
}

void Block::advance_contrast_address()
{
    // Count through entries and steps together, wrapping from step 4 to step 1
    contrast_addr_ = (contrast_addr_ & 0x7000) | ((contrast_addr_ + 1) & 0xFFF);
}

RegRead Block::read_shadow(uint16_t addr) const
{
    if (addr == reg::kFormat)
        return {uint32_t(shadow_.height) << 16 | shadow_.width, false};
    if (addr == reg::kScaleEnable)
        return {uint32_t(shadow_.scale_enable & scales_built_), false};
    if (addr == reg::kPercentile)
        return {shadow_.percentile, false};
    if (addr == reg::kPercentile2)
        return {shadow_.percentile2, false};
    if (addr == reg::kPersistThreshold)
        return {shadow_.persist_threshold, false};
    if (addr == reg::kDecimShift)
        return {pack_shifts(shadow_.decim_shift), false};
    if (int s = indexed(addr, reg::kGradThreshold, 4, kScales); s >= 0)
        return {shadow_.grad_threshold[s], false};
    if (int s = indexed(addr, reg::kScaleWeight, 4, kScales); s >= 0)
        return {shadow_.scale_weight[s], false};
    if (int k = indexed(addr, reg::kDecimH, 8, kScales - 1); k >= 0)
        return {pack_taps(shadow_.decim_h[k]), false};
    if (int k = indexed(addr, reg::kDecimV, 8, kScales - 1); k >= 0)
        return {pack_taps(shadow_.decim_v[k]), false};
    return {0, true};
}

void Block::pixel(uint16_t code, bool sof, bool eol, bool abort, uint16_t tag, bool restart)
{
    // Hold the transfer until the table fill has finished
    fill_left_ = 0;

    if (abort) {
        if (in_frame_)
            discard_frame();
        return;
    }
    if (!enabled()) {
        // Hold the restart of a dropped start, whatever its restart bit, until a start is taken
        ++counters_.dropped_pixels;
        restart_pending_ = restart_pending_ || sof;
        return;
    }
    if (sof) {
        if (in_frame_)
            discard_frame();
        start_frame(tag, restart);
    } else if (!in_frame_) {
        ++counters_.dropped_pixels;
        return;
    }

    // Check line end against the format
    const bool last_column = x_ + 1 == frame_params_.width;
    if (eol != last_column) {
        ++counters_.format_errors;
        discard_frame();
        return;
    }

    frame_.at(x_, y_) = code & kCodeMax;
    if (!last_column) {
        ++x_;
        return;
    }
    x_ = 0;
    if (++y_ == frame_params_.height)
        finish_frame();
}

void Block::start_refused()
{
    refused_start_ = true;
}

void Block::apply_commit(uint32_t pending_cycles)
{
    active_ = shadow_;
    ++generation_;
    armed_ = false;
    copy_left_ = pending_cycles;
    restart_pending_ = true;
}

void Block::start_frame(uint16_t tag, bool restart)
{
    // Swap parameters at the barrier
    if (armed_)
        apply_commit(kCopyPendingCycles);

    // Latch the chain restart and clear the sticky cause
    identity_.restart = restart_pending_ || restart;
    restart_pending_ = false;

    identity_.frame_number = counters_.frames_started++;
    identity_.generation = generation_;
    identity_.attempt = uint8_t(tag >> 8);
    identity_.slot = uint8_t(tag);
    frame_params_ = active_;
    if (frame_.width != frame_params_.width || frame_.height != frame_params_.height)
        frame_ = Image(frame_params_.width, frame_params_.height);
    in_frame_ = true;
    x_ = 0;
    y_ = 0;
}

void Block::discard_frame()
{
    // Restart the chain, because the drained rows have already overwritten their counts
    restart_pending_ = true;
    ++counters_.dropped_frames;
    in_frame_ = false;
    x_ = 0;
    y_ = 0;
}

void Block::finish_frame()
{
    in_frame_ = false;
    const uint8_t enabled_scales = frame_params_.scale_enable & scales_built_;
    const uint8_t compute = compute_all_ ? 0x1F : scales_built_;
    last_score_ = scorer_.score(frame_, frame_params_, compute, enabled_scales);
    ++frames_finished_;

    // Count persistence on every scale that was pooled, enabled or not
    for (int s = 0; s < kScales; ++s) {
        ScaleResult& result = last_score_.scales[s];
        std::vector<uint8_t>& counts = counts_[s];
        if (!result.computed) {
            counts.clear();
            continue;
        }
        if (identity_.restart || counts.empty())
            counts.assign(result.map.size(), 0);
        else if (counts.size() != result.map.size())
            throw std::logic_error("persistence map of scale " + std::to_string(s) + " changed size within a chain");
        for (size_t i = 0; i < counts.size(); ++i)
            counts[i] = persistence_count(result.map[i], counts[i], frame_params_.persist_threshold);
        result.count = counts;
    }

    // Emit maps then the frame record, dropping what does not fit
    auto emit = [&](Record record) {
        if (result_ready_ && result_space_ >= record.words.size()) {
            records_.push_back(std::move(record));
            return true;
        }
        ++counters_.dropped_records;
        return false;
    };
    uint8_t dropped_maps = 0;
    for (int s = 0; s < kScales; ++s)
        if (enabled_scales >> s & 1)
            if (!emit(map_record(identity_, s, last_score_.scales[s])))
                dropped_maps |= uint8_t(1u << s);
    emit(frame_record(identity_, dropped_maps, frame_params_.width, frame_params_.height, last_score_));
}

}  // namespace bvm
