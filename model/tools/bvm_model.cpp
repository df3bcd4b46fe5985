// Model command line

#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "bvm/block.h"
#include "bvm/generate.h"
#include "bvm/io.h"

using namespace bvm;

namespace {

void usage()
{
    std::cerr << "usage: bvm_model --params FILE --frames FILE.raw [-o RECORDS.bin] [--dump]\n"
                 "                 [--scales-built MASK] [--compute-all] [--space WORDS]\n"
                 "                 [--restart LIST | --identity FILE]\n";
    std::exit(2);
}

struct Identity {
    uint32_t frame_number = 0;
    uint32_t generation = 0;
    uint32_t attempt = 0;
    uint32_t slot = 0;
    bool restart = false;
};

// One line a frame: frame number, generation, attempt, slot and restart bit, as the records name them
std::vector<Identity> read_identities(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw FormatError("cannot open " + path);
    std::vector<Identity> identities;
    std::string line;
    for (int number = 1; std::getline(in, line); ++number) {
        std::istringstream fields(line.substr(0, line.find('#')));
        std::vector<std::string> values;
        for (std::string value; fields >> value;)
            values.push_back(value);
        if (values.empty())
            continue;
        const std::string where = path + ":" + std::to_string(number);
        if (values.size() != 5)
            throw FormatError(where + ": expected frame number, generation, attempt, slot and restart");
        const uint64_t limits[5] = {0xFFFFFFFF, 0xFF, 0xFF, 0xFF, 1};
        uint64_t parsed[5];
        for (int i = 0; i < 5; ++i) {
            parsed[i] = parse_number(where, values[i]);
            if (parsed[i] > limits[i])
                throw FormatError(where + ": '" + values[i] + "' is above " + std::to_string(limits[i]));
        }
        identities.push_back({uint32_t(parsed[0]), uint32_t(parsed[1]), uint32_t(parsed[2]), uint32_t(parsed[3]),
                              parsed[4] != 0});
    }
    return identities;
}

// Write the identity of each frame into its records. The run numbers its frames 0, 1, ... and the
// arithmetic reads none of these fields, so only the header words change.
void apply_identities(std::vector<Record>& records, const std::vector<Identity>& identities)
{
    for (Record& record : records) {
        const uint32_t index = record.words[1];
        if (index >= identities.size())
            throw FormatError("record of frame " + std::to_string(index) + " has no identity line");
        const Identity& id = identities[index];
        record.words[1] = id.frame_number;
        record.words[2] = id.generation << 24 | id.attempt << 16 | id.slot << 8 | (record.words[2] & 0xFF);
    }
}

}  // namespace

int main(int argc, char** argv)
{
    std::string params_path, frames_path, output_path, restart_list, identity_path;
    bool restart_given = false;
    bool dump = false, compute_all = false;
    unsigned scales_built = 0x01, space = 0x1FFF;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--params")
            params_path = value();
        else if (arg == "--frames")
            frames_path = value();
        else if (arg == "-o")
            output_path = value();
        else if (arg == "--dump")
            dump = true;
        else if (arg == "--compute-all")
            compute_all = true;
        else if (arg == "--scales-built")
            scales_built = unsigned(parse_number(arg, value())) & 0x1F;
        else if (arg == "--space")
            space = unsigned(parse_number(arg, value()));
        else if (arg == "--restart") {
            restart_list = value();
            restart_given = true;
        }
        else if (arg == "--identity")
            identity_path = value();
        else
            usage();
    }
    if (params_path.empty() || frames_path.empty() || (restart_given && !identity_path.empty()))
        usage();

    try {
        // Read parameters from a parameter or case file
        const KeyValues keys = read_key_values(params_path);
        const bool is_case = keys.count("generator") != 0;
        const Params params = is_case ? read_case(params_path).params : read_params(params_path);
        const std::vector<Image> frames = read_raw_frames(frames_path, params.width, params.height);
        std::cerr << "bvm_model: " << frames.size() << " frame(s) of " << params.width << " x " << params.height
                  << "\n";

        // Take the restart bits from the command line, else from a case of the same length
        RunOptions run;
        std::vector<Identity> identities;
        if (!identity_path.empty()) {
            identities = read_identities(identity_path);
            if (identities.size() != frames.size())
                throw FormatError(identity_path + ": " + std::to_string(identities.size()) + " identity line(s) for " +
                                  std::to_string(frames.size()) + " frame(s)");
            for (const Identity& id : identities)
                run.restart.push_back(id.restart);
        } else if (restart_given) {
            run.restart = parse_restart_list("--restart", restart_list, unsigned(frames.size()));
        } else if (is_case) {
            const CaseSpec spec = read_case(params_path);
            if (!spec.restart.empty() && spec.frames != frames.size())
                throw FormatError(params_path + ": restart list is for " + std::to_string(spec.frames) +
                                  " frames, the file holds " + std::to_string(frames.size()));
            run.restart = spec.restart;
        }

        // Score every frame
        run.scales_built = uint8_t(scales_built);
        run.compute_all = compute_all;
        run.result_space = space;
        std::vector<FrameScore> scores;
        run.scores = &scores;
        std::vector<Record> records = score_frames(frames, params, run);
        if (!identities.empty())
            apply_identities(records, identities);
        for (size_t f = 0; f < scores.size(); ++f)
            std::cerr << "frame " << f << ": score " << scores[f].score << ", score2 " << scores[f].score2
                      << (!run.restart.empty() && run.restart[f] ? ", restart bit" : "") << "\n";

        std::vector<uint32_t> words;
        for (const Record& record : records) {
            words.insert(words.end(), record.words.begin(), record.words.end());
            if (dump)
                dump_record(std::cout, record);
        }
        std::cerr << "bvm_model: " << records.size() << " record(s)\n";

        if (!output_path.empty())
            write_words(output_path, words);
    } catch (const std::exception& error) {
        std::cerr << "bvm_model: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
