// Synthetic frame generator

#include <cstdlib>
#include <fstream>
#include <iostream>
#include <string>

#include "bvm/generate.h"
#include "bvm/io.h"

using namespace bvm;

namespace {

void usage()
{
    std::cerr << "usage: bvm_gen --case FILE [--append] -o FRAMES.raw\n"
                 "       bvm_gen --generator NAME [--seed N] [--width W] [--height H] [--frames F]\n"
                 "               [--option KEY=VALUE]... [--append] -o FRAMES.raw\n"
                 "       bvm_gen --list\n";
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string case_path, generator, output_path;
    uint64_t seed = 1;
    bool append = false;
    unsigned width = 240, height = 240, frames = 1;
    KeyValues options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        try {
            if (arg == "--case")
                case_path = value();
            else if (arg == "--generator")
                generator = value();
            else if (arg == "--seed")
                seed = parse_number(arg, value());
            else if (arg == "--width")
                width = unsigned(parse_number(arg, value()));
            else if (arg == "--height")
                height = unsigned(parse_number(arg, value()));
            else if (arg == "--frames")
                frames = unsigned(parse_number(arg, value()));
            else if (arg == "--option") {
                const std::string pair = value();
                const size_t eq = pair.find('=');
                if (eq == std::string::npos)
                    usage();
                options[pair.substr(0, eq)] = pair.substr(eq + 1);
            } else if (arg == "-o")
                output_path = value();
            else if (arg == "--append")
                append = true;
            else if (arg == "--list") {
                for (const std::string& name : generator_names())
                    std::cout << name << "\n";
                return 0;
            } else
                usage();
        } catch (const std::exception& error) {
            std::cerr << "bvm_gen: " << error.what() << "\n";
            return 2;
        }
    }
    if (output_path.empty() || case_path.empty() == generator.empty())
        usage();

    try {
        CaseSpec spec;
        if (!case_path.empty()) {
            spec = read_case(case_path);
        } else {
            spec = make_case(generator, seed, width, height, options);
            spec.frames = frames;
        }
        // Keep the frames already in the file when appending
        std::vector<Image> images;
        if (append && std::ifstream(output_path))
            images = read_raw_frames(output_path, spec.width, spec.height);
        const size_t first = images.size();
        for (unsigned f = 0; f < spec.frames; ++f) {
            images.push_back(generate_frame(spec, f));
            std::cerr << "bvm_gen: " << spec.generator << " frame " << f << " as frame " << first + f << " ("
                      << spec.width << " x " << spec.height << ")"
                      << (!spec.restart.empty() && spec.restart[f] ? ", restart listed" : "") << "\n";
        }
        write_raw_frames(output_path, images);
    } catch (const std::exception& error) {
        std::cerr << "bvm_gen: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
