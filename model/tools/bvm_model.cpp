// Model command line

#include <cstdlib>
#include <iostream>
#include <string>

#include "bvm/block.h"
#include "bvm/generate.h"
#include "bvm/io.h"

using namespace bvm;

namespace {

void usage()
{
    std::cerr << "usage: bvm_model --params FILE --frames FILE.raw [-o RECORDS.bin] [--dump]\n"
                 "                 [--scales-built MASK] [--compute-all] [--space WORDS] [--restart LIST]\n";
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string params_path, frames_path, output_path, restart_list;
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
        else
            usage();
    }
    if (params_path.empty() || frames_path.empty())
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
        if (restart_given) {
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
        const std::vector<Record> records = score_frames(frames, params, run);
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
