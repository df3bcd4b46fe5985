// Result record dump

#include <iostream>

#include "bvm/io.h"
#include "bvm/record.h"

using namespace bvm;

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::cerr << "usage: bvm_dump RECORDS.bin\n";
        return 2;
    }
    try {
        const std::vector<Record> records = split_records(read_words(argv[1]));
        for (const Record& record : records)
            dump_record(std::cout, record);
        std::cerr << "bvm_dump: " << records.size() << " record(s)\n";
    } catch (const std::exception& error) {
        std::cerr << "bvm_dump: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
