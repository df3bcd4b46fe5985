// Block testbench harness

#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <iostream>
#include <sstream>

#include "Vbvm_block.h"
#include "verilated.h"

using namespace bvm;

namespace {

constexpr uint64_t kCommitGuard = 1;
constexpr uint64_t kSettle = 64;
constexpr int kReportLimit = 12;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

std::string field_name(const Record& record, size_t index)
{
    static const char* header[] = {"header", "frame number", "generation/attempt/slot/flags", "size"};
    if (index < kHeaderWords)
        return header[index];
    const unsigned type = record.words[0] >> 16 & 0xF;
    if (type == kTypeMap) {
        const unsigned nbx = record.words[3] & 0xFFFF;
        const size_t block = index - kHeaderWords;
        return "block (" + std::to_string(nbx ? block % nbx : 0) + ", " + std::to_string(nbx ? block / nbx : 0) + ")";
    }
    if (index == kFrameScoreWord)
        return "frame score";
    if (index == kFrameScore2Word)
        return "second frame score";
    const size_t s = (index - kHeaderWords) / 2;
    return "scale " + std::to_string(s) + ((index - kHeaderWords) % 2 ? " P2/masked" : " P/scored");
}

std::string describe(const Record& record)
{
    if (record.words.size() < kHeaderWords)
        return "short record";
    const RecordHeader h = record.header();
    std::ostringstream text;
    text << (h.type == kTypeFrame ? "frame record" : "map record scale " + std::to_string(h.scale)) << " of frame "
         << h.frame_number << " (generation " << unsigned(h.generation) << (h.restarted() ? ", restarted" : "")
         << ")";
    return text.str();
}

// The frame formats of the Specification
bool legal_format(unsigned width, unsigned height)
{
    return width % 48 == 0 && width >= 240 && width <= 1920 && height >= 240 && height <= 1080;
}

}  // namespace

Bench::Bench(const std::string& view, uint64_t seed, std::FILE* transcript)
    : context_(new VerilatedContext), view_(view), random_(seed), transcript_(transcript), model_(kScalesBuilt)
{
    dut_.reset(new Vbvm_block(context_.get()));
    last_map_.fill(size_t(-1));
    dut_->clk = 0;
    dut_->rst = 1;
    dut_->eval();
    generations_[0] = Params();
    reset_block(8);
}

Bench::~Bench()
{
    dut_->final();
}

void Bench::note(const std::string& text)
{
    std::cout << "    " << text << std::endl;
}

void Bench::error(const std::string& text)
{
    ++errors_;
    if (reported_++ < kReportLimit)
        std::cout << "    MISMATCH cycle " << cycle_ << ": " << text << std::endl;
    else if (reported_ == kReportLimit + 1)
        std::cout << "    further mismatches not shown" << std::endl;
}

// Stimulus

void Bench::queue_frame(const Image& frame, uint16_t tag, const ResultPolicy* policy, bool restart)
{
    for (unsigned y = 0; y < frame.height; ++y)
        for (unsigned x = 0; x < frame.width; ++x) {
            PixelOp op;
            op.code = frame.at(x, y);
            op.sof = x == 0 && y == 0;
            op.eol = x + 1 == frame.width;
            op.tag = tag;
            op.restart = op.sof && restart;
            if (op.sof && policy) {
                op.has_policy = true;
                op.policy = *policy;
            }
            pixels_.push_back(op);
        }
}

void Bench::queue_partial(const Image& frame, unsigned count, uint16_t tag, bool restart)
{
    for (unsigned i = 0; i < count && i < frame.pixels.size(); ++i) {
        PixelOp op;
        op.code = frame.pixels[i];
        op.sof = i == 0;
        op.eol = i % frame.width == frame.width - 1;
        op.tag = tag;
        op.restart = op.sof && restart;
        pixels_.push_back(op);
    }
}

ApbResult Bench::write(uint16_t addr, uint32_t data)
{
    apb_request_ = true;
    apb_write_ = true;
    apb_addr_ = addr;
    apb_data_ = data;
    apb_mask_ = 0;
    apb_done_ = false;
    run_until([&] { return apb_done_; }, 2000000, "register write to " + hex(addr));
    return apb_result_;
}

ApbResult Bench::read(uint16_t addr, uint32_t compare_mask)
{
    apb_request_ = true;
    apb_write_ = false;
    apb_addr_ = addr;
    apb_data_ = 0;
    apb_mask_ = compare_mask;
    apb_done_ = false;
    run_until([&] { return apb_done_; }, 2000000, "register read of " + hex(addr));
    return apb_result_;
}

void Bench::idle_apb(unsigned cycles)
{
    for (unsigned i = 0; i < cycles; ++i)
        step();
}

void Bench::configure(const Params& params, bool tables)
{
    if (model_.commit_pending())
        wait_commit_done();
    write(reg::kControl, 1);

    // Load the tables only where they differ from the shadow tables
    const bool load = tables && params.contrast != model_.shadow().contrast;
    for (const RegWrite& w : param_writes(params, load))
        write(w.addr, w.data);
    write(reg::kCommit, 1);
}

void Bench::wait_commit_done()
{
    run_until([&] { return !model_.commit_pending(); }, 4000000, "parameter commit");
    idle_apb(unsigned(kSettle));
    read(reg::kCommit);
}

void Bench::reset_block(unsigned cycles, bool wait_fill, const std::function<void()>& first_access)
{
    rst_ = true;

    // Access the registers while in reset
    step();
    write(reg::kControl, 1);
    for (unsigned i = 0; i < cycles; ++i)
        step();

    // Access in the first cycle after release
    rst_ = false;
    seen_reset_ = true;
    if (first_access)
        first_access();
    else
        read(reg::kBlockId);
    if (wait_fill)
        wait_table_fill();
}

void Bench::wait_table_fill()
{
    // Poll STATUS bit 10 as a host would
    for (int poll = 0; poll < 1000; ++poll) {
        const ApbResult status = read(reg::kStatus, status_mask());
        if (status.error || !(status.data & 0x400))
            break;
        idle_apb(100);
    }
    note("table fill over " + std::to_string(cycles_since_reset_) + " cycles after reset");
    if (model_.table_fill_running())
        error("STATUS bit 10 low " + std::to_string(model_.fill_cycles_left()) + " cycles before the fill ends");
}

uint32_t Bench::status_mask() const
{
    // Compare bit 10 only away from the end of the fill
    const uint64_t left = model_.fill_cycles_left();
    const bool certain = left > kSettle || (left == 0 && cycles_since_reset_ > kTableFillCycles + kSettle);
    return certain ? 0x5FFu : 0x1FFu;
}

// Progress

void Bench::step()
{
    const bool in_reset = dut_->rst;

    // Sample outputs ahead of the edge
    const bool pix_accept = dut_->pix_valid && dut_->pix_ready && !in_reset;
    const bool start_refused = dut_->pix_valid && dut_->pix_sof && !dut_->pix_abort && !dut_->pix_ready && !in_reset;
    const bool apb_complete = dut_->psel && dut_->penable && dut_->pready;
    const uint32_t prdata = dut_->prdata;
    const bool pslverr = dut_->pslverr;
    const bool result_take = dut_->res_valid && dut_->res_ready;
    const uint32_t res_data = dut_->res_data;
    const bool res_sor = dut_->res_sor, res_eor = dut_->res_eor;
    const unsigned mark = dut_->dbg_mark;

    if (in_reset && dut_->pix_ready)
        error("pix_ready high in reset");
    if (in_reset && dut_->res_valid)
        error("res_valid high in reset");

    // Hold pixels through the table fill and take them at once afterwards
    const bool filling = model_.table_fill_running();
    if (!in_reset && filling && dut_->pix_ready)
        error("pix_ready high " + std::to_string(model_.fill_cycles_left()) + " cycles before the table fill ends");
    if (!in_reset && !filling && fill_was_running_ && !dut_->pix_sof && !dut_->pix_ready)
        error("pix_ready low in the first cycle after the table fill");
    fill_was_running_ = !in_reset && filling;
    if (!in_reset && !filling && !model_.enabled() && !dut_->pix_ready)
        error("pix_ready low while CONTROL.enable is 0");

    if (seen_reset_ && !in_reset) {
        unsigned expected_phase = 0;
        for (int s = 0; s < kScales; ++s)
            expected_phase |= (cycles_since_reset_ % (1u << s) == 0) << s;
        if ((dut_->dbg_phase & 0x1F) != expected_phase)
            error("dbg_phase " + hex(dut_->dbg_phase) + ", expected " + hex(expected_phase) + " in cycle " +
                  std::to_string(cycles_since_reset_) + " after reset");
    }

    context_->timeInc(1);
    dut_->clk = 1;
    dut_->eval();

    // Report a refused start of frame, which a CONTROL write can meet in the swap cycle
    if (start_refused)
        model_.start_refused();

    // Pixel transfer, ahead of a register write in the same edge, which the pixel does not see yet
    if (pix_accept) {
        const PixelOp op = current_;
        presenting_ = false;
        ++accepted_;
        if (op.sof && !op.abort) {
            last_sof_cycle_ = cycle_;
            barrier_left_ = false;
            if (op.has_policy)
                policy_ = op.policy;
            model_.set_result_port(policy_.space_low, policy_.ready);
        }
        const uint64_t finished = model_.frames_finished();
        const bool framed = !op.abort && (op.sof || model_.in_frame());
        const uint32_t format_errors = model_.counters().format_errors;
        model_.pixel(op.code, op.sof, op.eol, op.abort, op.tag, op.restart);
        chain_pixel(op);
        const unsigned want_mark =
            unsigned(model_.frames_finished() != finished) << 2 | unsigned(op.eol) << 1 | unsigned(op.sof);
        // The mark of a pixel that breaks the line format is not specified, so it is not checked
        const bool format_fault = model_.counters().format_errors != format_errors;
        if (framed && !format_fault && model_.enabled() && mark != want_mark)
            error("dbg_mark " + std::to_string(mark) + ", expected " + std::to_string(want_mark));
        if (model_.generation() != model_generation_) {
            model_generation_ = model_.generation();
            generations_[model_generation_] = model_.active();
        }
        std::vector<Record> records = model_.take_records();
        if (model_.frames_finished() != finished) {
            // Check that the result policy decides every record the same way
            const FrameScore& score = model_.last_score();
            std::vector<unsigned> lengths{kFrameRecordLength};
            for (int s = 0; s < kScales; ++s)
                if (score.enabled >> s & 1)
                    lengths.push_back(kHeaderWords + score.scales[s].nbx * score.scales[s].nby);
            for (unsigned length : lengths)
                if ((length <= policy_.space_low) != (length <= policy_.space_high))
                    error("testbench: res_space range " + std::to_string(policy_.space_low) + ".." +
                          std::to_string(policy_.space_high) + " straddles record length " + std::to_string(length));
        }
        for (Record& record : records) {
            ExpectedRecord entry;
            if (record.header().type == kTypeFrame)
                entry.frame = std::make_shared<Image>(model_.last_frame());
            entry.record = std::move(record);
            expected_.push_back(std::move(entry));
        }
    }

    // Register transfer
    if (apb_complete) {
        ApbResult got{prdata, pslverr};
        std::string what = (apb_write_ ? "write " + hex(apb_data_) + " to " : "read of ") + hex(apb_addr_);
        if (in_reset) {
            if (!pslverr)
                error(what + " in reset: PSLVERR low");
        } else if (apb_write_) {
            // The model has no drain time, so enable must not meet a waiting start of frame before STATUS shows
            // that the block has left the barrier
            const bool meets_swap = apb_addr_ == reg::kControl && !(apb_data_ & 1) && start_refused &&
                                    model_.enabled() && model_.commit_armed() && !model_.in_frame();
            if (meets_swap && !barrier_left_)
                error("testbench: enable cleared beside a waiting start of frame before STATUS showed the barrier over");
            const bool ok = model_.reg_write(apb_addr_, apb_data_);
            if (got.error == ok)
                error(what + ": PSLVERR " + std::to_string(got.error) + ", model " + std::to_string(!ok));
            chain_register_write(apb_addr_, apb_data_);
            if (apb_addr_ == reg::kCommit) {
                last_commit_cycle_ = cycle_;
                commit_seen_ = true;
            }
            if (apb_addr_ == reg::kContrastData && ok)
                ++table_writes_;
        } else {
            const RegRead want = model_.reg_read(apb_addr_);
            if (apb_addr_ == reg::kStatus && !got.error && !(got.data & 0x300) && last_sof_cycle_ + 1 < cycle_)
                barrier_left_ = true;
            if (got.error != want.error)
                error(what + ": PSLVERR " + std::to_string(got.error) + ", model " + std::to_string(want.error));
            else if (!want.error && (got.data & apb_mask_) != (want.data & apb_mask_))
                error(what + ": RTL " + hex(got.data) + ", model " + hex(want.data) + " (mask " + hex(apb_mask_) +
                      ")");
            if (transcript_ && apb_mask_)
                std::fprintf(transcript_, "read %04x %08x %d\n", apb_addr_, got.data & apb_mask_, got.error);
        }
        apb_result_ = got;
        apb_done_ = true;
        apb_request_ = false;
        apb_state_ = ApbState::idle;
    }

    if (!pix_accept && mark != 0)
        error("dbg_mark " + std::to_string(mark) + " with no pixel accepted");

    // Result transfer
    if (result_take) {
        if (res_sor) {
            if (in_record_)
                error("res_sor inside a record after " + std::to_string(words_.size()) + " words");
            words_.clear();
            in_record_ = true;
        }
        if (!in_record_) {
            error("result word " + hex(res_data) + " outside a record");
        } else {
            words_.push_back(res_data);
            const size_t length = words_[0] & 0xFFF;
            if (res_eor && words_.size() != length)
                error("res_eor at word " + std::to_string(words_.size()) + " of a record of length " +
                      std::to_string(length));
            if (res_eor || words_.size() == length) {
                if (!res_eor)
                    error("res_eor missing at the last word of a record of length " + std::to_string(length));
                finish_record();
            }
        }
    }

    drive();
    dut_->eval();

    context_->timeInc(1);
    dut_->clk = 0;
    dut_->eval();

    // Clock the model only on edges outside reset, so that its fill ends with the block's
    ++cycle_;
    if (!in_reset && !dut_->rst)
        model_.clock(1);
    if (!in_reset)
        ++cycles_since_reset_;
}

void Bench::enter_reset()
{
    pixels_.clear();
    presenting_ = false;
    in_record_ = false;
    words_.clear();
    if (!expected_.empty())
        note(std::to_string(expected_.size()) + " expected record(s) abandoned by the reset");
    expected_.clear();
    model_.reset();
    chain_ = Chain();
    last_map_.fill(size_t(-1));
    records_at_reset_ = received_.size();
    barrier_left_ = false;
    generations_.clear();
    generations_[0] = Params();
    model_generation_ = 0;
}

void Bench::drive()
{
    // Reset the model in the cycle that the block enters reset
    if (rst_ && !dut_->rst)
        enter_reset();
    dut_->rst = rst_;
    if (rst_)
        cycles_since_reset_ = 0;

    // Register port
    const bool commit_request = apb_request_ && apb_write_ && apb_addr_ == reg::kCommit;
    if (apb_state_ == ApbState::idle && apb_request_) {
        if (!(commit_request && presenting_ && current_.sof)) {
            dut_->psel = 1;
            dut_->penable = 0;
            dut_->pwrite = apb_write_;
            dut_->paddr = apb_addr_;
            dut_->pwdata = apb_data_;
            apb_state_ = ApbState::setup;
        }
    } else if (apb_state_ == ApbState::setup) {
        dut_->penable = 1;
        apb_state_ = ApbState::access;
    } else if (apb_state_ == ApbState::idle) {
        dut_->psel = 0;
        dut_->penable = 0;
        dut_->pwrite = 0;
        dut_->paddr = uint16_t(random_.next());
        dut_->pwdata = uint32_t(random_.next());
    }

    // Pixel port, keeping a start of frame clear of a commit write
    const bool commit_busy = commit_request || (commit_seen_ && cycle_ - last_commit_cycle_ < kCommitGuard);
    if (rst_) {
        presenting_ = false;
    } else if (!presenting_ && !pixels_.empty() && !hold_pixels_) {
        const PixelOp& next = pixels_.front();
        const bool gap = double(random_.next() >> 11) * 0x1.0p-53 < gap_probability_;
        if (!(next.sof && commit_busy) && !gap) {
            current_ = next;
            pixels_.pop_front();
            presenting_ = true;

            // Drive noise on pix_restart wherever pix_sof does not sample it
            if (!current_.sof)
                current_.restart = random_.next() & 1;
        }
    }
    dut_->pix_valid = presenting_;
    dut_->pix_code = presenting_ ? current_.code : uint16_t(random_.next() & 0x3FF);
    dut_->pix_sof = presenting_ && current_.sof;
    dut_->pix_eol = presenting_ && current_.eol;
    dut_->pix_abort = presenting_ && current_.abort;
    dut_->pix_tag = presenting_ ? current_.tag : 0;
    dut_->pix_restart = presenting_ ? current_.restart : bool(random_.next() & 1);

    // Result port
    if (in_record_)
        dut_->res_ready = double(random_.next() >> 11) * 0x1.0p-53 >= ready_gap_probability_;
    else
        dut_->res_ready = policy_.ready;
    dut_->res_space = uint16_t(policy_.space_low + random_.below(policy_.space_high - policy_.space_low + 1));
}

bool Bench::run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what)
{
    for (uint64_t i = 0; i < timeout; ++i) {
        if (done())
            return true;
        step();
    }
    if (done())
        return true;
    error("timeout after " + std::to_string(timeout) + " cycles waiting for " + what);
    return false;
}

bool Bench::wait_accepted(uint64_t count, const std::string& what)
{
    return run_until([&] { return accepted_ >= count; }, 4000000 + count * 4, what);
}

bool Bench::wait_idle(uint64_t timeout)
{
    const uint64_t outstanding = pixels_.size();
    const bool ok = run_until(
        [&] { return pixels_.empty() && !presenting_ && expected_.empty() && !in_record_; },
        timeout + outstanding * 4, "pixels and records to drain");
    if (!ok) {
        if (!expected_.empty())
            error(std::to_string(expected_.size()) + " expected record(s) never came, first " +
                  describe(expected_.front().record));
        if (!pixels_.empty() || presenting_)
            error(std::to_string(pixels_.size() + presenting_) + " pixel(s) never accepted");
        pixels_.clear();
        presenting_ = false;
        expected_.clear();
    }
    idle_apb(unsigned(kSettle));
    return ok;
}

void Bench::check_registers(bool counters)
{
    read(reg::kBlockId);
    read(reg::kRecordVersion);
    read(reg::kControl);
    read(reg::kStatus, status_mask());
    read(reg::kFormat);
    read(reg::kScaleEnable);
    read(reg::kPercentile);
    read(reg::kPercentile2);
    read(reg::kPersistThreshold);
    for (int s = 0; s < kScales; ++s) {
        read(reg::grad_threshold(s));
        read(reg::scale_weight(s));
    }
    for (int k = 0; k < kScales - 1; ++k) {
        read(reg::decim_h(k));
        read(reg::decim_v(k));
    }
    read(reg::kDecimShift);
    read(reg::kContrastAddr);
    read(0x0FC);
    read(0x200);

    read(reg::kCommit);

    if (!counters)
        return;
    read(reg::kFrameCount);
    read(reg::kDroppedFrames);
    read(reg::kDroppedRecords);
    read(reg::kDroppedPixels);
    read(reg::kFormatErrors);
}

void Bench::check_expectations(const CaseSpec& spec, unsigned frames)
{
    // Walk back over the last frames received
    unsigned seen = 0;
    for (size_t i = received_.size(); i-- > 0 && seen < frames;) {
        const Record& frame = received_[i];
        if (frame.header().type != kTypeFrame)
            continue;
        ++seen;
        // Find the frame's scale-0 map record among the map records just before it
        const Record* map0 = nullptr;
        for (size_t j = i; j > 0; --j) {
            const RecordHeader h = received_[j - 1].header();
            if (h.type != kTypeMap || h.frame_number != frame.header().frame_number)
                break;
            if (h.scale == 0)
                map0 = &received_[j - 1];
        }

        // Read one expected field from the records, and fail on a field that they do not hold
        auto field = [&](const std::string& key, uint64_t* got) {
            *got = 0;
            if (key == "score")
                *got = frame.words[kFrameScoreWord];
            else if (key == "score2")
                *got = frame.words[kFrameScore2Word];
            else if (key == "percentile2_0")
                *got = frame.words[5] >> 24;
            else if (key == "scored0")
                *got = frame.words[4] & 0xFFFFFF;
            else if (key == "percentile0")
                *got = frame.words[4] >> 24;
            else if (key == "masked0")
                *got = frame.words[5] & 0xFFFFFF;
            else if (key == "map_max0" && map0) {
                for (size_t w = kHeaderWords; w < map0->words.size(); ++w)
                    *got = std::max<uint64_t>(*got, map0->words[w] & 0xFF);
            } else {
                error(spec.name + ": expectation " + key + " cannot be checked on the block's records");
                return false;
            }
            return true;
        };
        const std::string label = spec.name + " frame " + std::to_string(frame.header().frame_number) + ": RTL ";
        for (const auto& [key, value] : spec.expect) {
            uint64_t got = 0;
            if (field(key, &got) && got != parse_number(key, value))
                error(label + key + " = " + std::to_string(got) + ", case expects " + value);
        }
        for (const auto& [key, value] : spec.expect_min) {
            uint64_t got = 0;
            if (field(key, &got) && got < parse_number(key, value))
                error(label + key + " = " + std::to_string(got) + ", case expects at least " + value);
        }
    }
    if (seen < frames)
        error(spec.name + ": only " + std::to_string(seen) + " frame record(s) received");
}

// Records

void Bench::finish_record()
{
    in_record_ = false;
    Record got{words_};
    words_.clear();
    received_.push_back(got);
    if (transcript_) {
        std::fprintf(transcript_, "record");
        for (uint32_t w : got.words)
            std::fprintf(transcript_, " %08x", w);
        std::fprintf(transcript_, "\n");
    }
    check_record_rules(got);
    if (expected_.empty()) {
        error("unexpected " + describe(got) + ", header " + hex(got.words[0]));
        return;
    }

    // Resynchronize on a later record with the same header and frame number
    auto same_record = [&](const ExpectedRecord& e) {
        return e.record.words.size() >= 2 && got.words.size() >= 2 && e.record.words[0] == got.words[0] &&
               e.record.words[1] == got.words[1];
    };
    if (!same_record(expected_.front())) {
        auto match = std::find_if(expected_.begin(), expected_.end(), same_record);
        if (match != expected_.end()) {
            for (auto it = expected_.begin(); it != match; ++it)
                error("model " + describe(it->record) + " missing from the RTL");
            expected_.erase(expected_.begin(), match);
        }
    }

    const ExpectedRecord expected = expected_.front();
    expected_.pop_front();
    compare_record(expected, got);
}

void Bench::compare_record(const ExpectedRecord& expected, const Record& got)
{
    const Record& want = expected.record;
    if (got != want) {
        std::ostringstream text;
        text << describe(want) << " differs, " << got.words.size() << " words from RTL, " << want.words.size()
             << " from model:";
        int shown = 0;
        for (size_t i = 0; i < std::max(got.words.size(), want.words.size()) && shown < 4; ++i) {
            const bool have_got = i < got.words.size(), have_want = i < want.words.size();
            if (have_got && have_want && got.words[i] == want.words[i])
                continue;
            text << " word " << i << " (" << field_name(want, std::min(i, want.words.size() - 1)) << ") model "
                 << (have_want ? hex(want.words[i]) : "none") << " RTL " << (have_got ? hex(got.words[i]) : "none")
                 << ";";
            ++shown;
        }
        error(text.str());
        return;
    }
    if (want.header().type == kTypeFrame && expected.frame) {
        check_generation(got, expected);
        note("frame " + std::to_string(want.header().frame_number) + ": records match, generation " +
             std::to_string(want.header().generation) + (want.header().restarted() ? ", restarted" : "") +
             ", scores " + std::to_string(want.words[kFrameScoreWord]) + " and " +
             std::to_string(want.words[kFrameScore2Word]));
    }
}

void Bench::check_generation(const Record& got, const ExpectedRecord& expected)
{
    // Score the frame afresh with the parameters of the generation the record names
    const RecordHeader h = got.header();
    const Params* params = generation_params(h.generation);
    if (!params) {
        error("frame record names generation " + std::to_string(h.generation) + ", which was never committed");
        return;
    }
    FrameScorer scorer;
    const uint8_t enabled = params->scale_enable & model_.scales_built();
    const FrameScore score = scorer.score(*expected.frame, *params, enabled, enabled);

    // Leave the restart flag out, because a fresh run cannot know the chain
    const FrameIdentity id{h.frame_number, h.generation, h.attempt, h.slot};
    Record unflagged = got;
    unflagged.words[2] &= ~uint32_t(kFlagRestart);
    if (frame_record(id, uint8_t(h.flags & ~kFlagRestart), params->width, params->height, score) != unflagged)
        error("frame record of frame " + std::to_string(h.frame_number) +
              " does not match a model run with the generation it names (" + std::to_string(h.generation) + ")");

    // Compare the headers and max_vis of the frame's map records with the same run
    for (int s = 0; s < kScales; ++s) {
        if (!(enabled >> s & 1))
            continue;
        const Record* map = map_of(h.frame_number, unsigned(s));
        if (!map)
            continue;
        const ScaleResult& result = score.scales[s];
        const std::vector<uint32_t> header{header_word(kTypeMap, unsigned(s), kHeaderWords + unsigned(result.map.size())),
                                           h.frame_number, identity_word(id, 0),
                                           uint32_t(result.nby) << 16 | result.nbx};
        bool same = map->words.size() == kHeaderWords + result.map.size();
        for (size_t i = 0; same && i < kHeaderWords; ++i)
            same = (map->words[i] & ~(i == 2 ? uint32_t(kFlagRestart) : 0u)) == header[i];
        for (size_t i = 0; same && i < result.map.size(); ++i)
            same = (map->words[kHeaderWords + i] & 0xFFFF00FFu) == result.map[i];
        if (!same)
            error("map record of scale " + std::to_string(s) + " of frame " + std::to_string(h.frame_number) +
                  " does not match a model run with the generation it names in its header or max_vis");
    }
}

const Params* Bench::generation_params(uint8_t generation) const
{
    auto it = generations_.find(generation);
    return it == generations_.end() ? nullptr : &it->second;
}

const Record* Bench::map_of(uint32_t frame_number, unsigned scale) const
{
    // Look back only over the records since the last reset, where frame numbers are unique
    for (size_t i = received_.size(); i-- > records_at_reset_;) {
        const RecordHeader h = received_[i].header();
        if (h.type == kTypeMap && h.scale == scale && h.frame_number == frame_number)
            return &received_[i];
    }
    return nullptr;
}

const Record* Bench::frame_of(uint32_t frame_number) const
{
    for (size_t i = received_.size(); i-- > records_at_reset_;) {
        const RecordHeader h = received_[i].header();
        if (h.type == kTypeFrame && h.frame_number == frame_number)
            return &received_[i];
    }
    return nullptr;
}

bool Bench::expected_restart(uint32_t frame_number) const
{
    auto it = chain_.restart_of.find(frame_number);
    return it != chain_.restart_of.end() && it->second;
}

// Chain restart from the testbench's own stimulus

void Bench::chain_discard()
{
    chain_.pending = true;
    chain_.in_frame = false;
}

void Bench::chain_pixel(const PixelOp& op)
{
    Chain& c = chain_;
    if (op.abort) {
        if (c.in_frame)
            chain_discard();
        return;
    }

    // A start dropped while disabled restarts the next frame taken, whatever its restart bit
    if (!c.enable) {
        if (op.sof)
            c.pending = true;
        return;
    }

    if (op.sof) {
        if (c.in_frame)
            chain_discard();
        bool restart = c.pending || op.restart;
        if (c.armed) {
            restart = true;
            c.width = c.shadow_width;
            c.height = c.shadow_height;
            c.armed = false;
            c.applied = true;
            c.applied_cycle = cycle_;
        }
        c.pending = false;
        c.restart_of[c.taken] = restart;
        if (c.any_scored)
            c.previous_scored[c.taken] = c.last_scored;
        ++c.taken;
        c.in_frame = true;
        c.x = 0;
        c.y = 0;
    } else if (!c.in_frame) {
        return;
    }

    // Follow the line format of the frame's generation
    const bool last_column = c.x + 1 == c.width;
    if (op.eol != last_column) {
        chain_discard();
        return;
    }
    if (!last_column) {
        ++c.x;
        return;
    }
    c.x = 0;
    if (++c.y == c.height) {
        c.in_frame = false;
        c.any_scored = true;
        c.last_scored = c.taken - 1;
    }
}

void Bench::chain_register_write(uint16_t addr, uint32_t data)
{
    Chain& c = chain_;
    if (addr == reg::kControl) {
        c.enable = data & 1;
        if (!c.enable && c.in_frame)
            chain_discard();
    } else if (addr == reg::kCommit && (data & 1)) {
        c.armed = true;
    } else if (addr == reg::kFormat) {
        // Keep FORMAT writes clear of the end of the table copy, where the outcome turns on one cycle
        const uint64_t since = cycle_ - c.applied_cycle;
        if (c.applied && since + 8 > kCopyPendingCycles && since < kCopyPendingCycles + 8)
            error("testbench: FORMAT write " + std::to_string(since) + " cycles after a commit was applied");
        const bool pending = c.armed || (c.applied && since < kCopyPendingCycles);
        const unsigned width = data & 0xFFFF, height = data >> 16;
        if (!pending && legal_format(width, height)) {
            c.shadow_width = width;
            c.shadow_height = height;
        }
    }
}

// Rules that every record must meet, with the restart the testbench expects

void Bench::check_record_rules(const Record& got)
{
    if (got.words.size() < kHeaderWords)
        return;
    const RecordHeader h = got.header();
    const std::string what = describe(got);
    if ((got.words[0] >> 20 & 0xF) != reg::kRecordVersionValue)
        error(what + ": version field " + std::to_string(got.words[0] >> 20 & 0xF));
    if (h.flags & 0xC0 || (h.type == kTypeMap && (h.flags & kFlagDroppedMaps)))
        error(what + ": flags " + hex(h.flags));

    auto known = chain_.restart_of.find(h.frame_number);
    if (known == chain_.restart_of.end()) {
        error(what + ": the testbench saw no start taken for frame " + std::to_string(h.frame_number));
        return;
    }
    const bool restarted = known->second;
    if (h.restarted() != restarted)
        error(what + ": restart flag " + std::to_string(h.restarted()) + ", the stimulus gives " +
              std::to_string(restarted));

    const Params* params = generation_params(h.generation);
    if (!params)
        return;
    if (h.type == kTypeMap && h.scale < unsigned(kScales)) {
        check_count_rule(got, *params, restarted);
        last_map_[h.scale] = received_.size() - 1;
    } else if (h.type == kTypeFrame && got.words.size() == kFrameRecordLength) {
        check_score_rule(got, *params);
    }
}

void Bench::check_count_rule(const Record& got, const Params& params, bool restarted)
{
    const RecordHeader h = got.header();
    const unsigned threshold = params.persist_threshold;

    // Find the same scale's map of the previous scored frame, unless the chain restarts here
    const Record* previous = nullptr;
    if (!restarted) {
        auto it = chain_.previous_scored.find(h.frame_number);
        if (it == chain_.previous_scored.end()) {
            error(describe(got) + ": no scored frame before it, yet no restart");
            return;
        }
        const size_t at = last_map_[h.scale];
        if (at < received_.size() && at >= records_at_reset_ && received_[at].header().frame_number == it->second &&
            received_[at].words.size() == got.words.size())
            previous = &received_[at];
    }

    unsigned wrong = 0;
    std::string first;
    for (size_t i = kHeaderWords; i < got.words.size(); ++i) {
        const uint32_t word = got.words[i];
        const unsigned max_vis = word & 0xFF, count = word >> 8 & 0xFF;
        bool ok = (word >> 16) == 0;
        unsigned want = 0;
        if (max_vis < threshold)
            want = 0;
        else if (restarted)
            want = 1;
        else if (previous)
            want = std::min(255u, (previous->words[i] >> 8 & 0xFF) + 1);
        else
            want = std::max(1u, count);
        ok = ok && count == want;
        if (!ok && wrong++ == 0)
            first = field_name(got, i) + " " + hex(word) + ", count by rule " + std::to_string(want) +
                    " (T " + std::to_string(threshold) + (restarted ? ", restarted" : "") +
                    (previous || restarted ? "" : ", previous map not received") + ")";
    }
    if (wrong)
        error(describe(got) + ": " + std::to_string(wrong) + " entries break the count rule, first " + first);
}

void Bench::check_score_rule(const Record& got, const Params& params)
{
    const RecordHeader h = got.header();
    const uint8_t enabled = params.scale_enable & kScalesBuilt;
    uint32_t score = 0, score2 = 0;
    for (int s = 0; s < kScales; ++s) {
        const uint32_t first = got.words[kHeaderWords + 2 * s], second = got.words[kHeaderWords + 2 * s + 1];
        const std::string at = describe(got) + " scale " + std::to_string(s);
        if (!(enabled >> s & 1)) {
            if (first || second)
                error(at + ": words of a disabled scale " + hex(first) + " " + hex(second));
            continue;
        }
        const unsigned p = first >> 24, p2 = second >> 24;
        score += uint32_t(params.scale_weight[s]) * p;
        score2 += uint32_t(params.scale_weight[s]) * p2;

        // A larger rank gives a lower or equal percentile
        const bool ordered = params.percentile2 == params.percentile   ? p2 == p
                             : params.percentile2 < params.percentile ? p2 >= p
                                                                      : p2 <= p;
        if (!ordered)
            error(at + ": P " + std::to_string(p) + " and P2 " + std::to_string(p2) + " with q " +
                  std::to_string(params.percentile) + " and q2 " + std::to_string(params.percentile2));

        // A rank of 0 makes the percentile the largest max_vis of the scale's map
        const Record* map = map_of(h.frame_number, unsigned(s));
        if (map && (params.percentile == 0 || params.percentile2 == 0)) {
            unsigned largest = 0;
            for (size_t i = kHeaderWords; i < map->words.size(); ++i)
                largest = std::max(largest, unsigned(map->words[i] & 0xFF));
            if ((params.percentile == 0 && p != largest) || (params.percentile2 == 0 && p2 != largest))
                error(at + ": P " + std::to_string(p) + ", P2 " + std::to_string(p2) + ", largest max_vis " +
                      std::to_string(largest));
        }
    }
    if (got.words[kFrameScoreWord] != score || got.words[kFrameScore2Word] != score2)
        error(describe(got) + ": scores " + std::to_string(got.words[kFrameScoreWord]) + " and " +
              std::to_string(got.words[kFrameScore2Word]) + ", weighted sums " + std::to_string(score) + " and " +
              std::to_string(score2));
}
