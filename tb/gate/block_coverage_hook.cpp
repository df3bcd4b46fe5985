// Coverage dump for the block testbench

#include <cstdlib>
#include <string>

#include "Vbvm_block.h"
#include "verilated.h"
#include "verilated_cov.h"

// The block testbench gives every case its own VerilatedContext and calls
// final() before it destroys the model. The coverage build links with
// --wrap on Vbvm_block::final(), so each case writes its counts here first.
extern "C" void __real__ZN10Vbvm_block5finalEv(Vbvm_block* model);

extern "C" void __wrap__ZN10Vbvm_block5finalEv(Vbvm_block* model)
{
    static int dumps = 0;
    const char* folder = std::getenv("BVM_COVERAGE_DIR");
    if (folder && *folder) {
        const std::string path = std::string(folder) + "/case_" + std::to_string(dumps++) + ".dat";
        model->contextp()->coveragep()->write(path.c_str());
    }
    __real__ZN10Vbvm_block5finalEv(model);
}
