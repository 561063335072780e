// ============================================================================
// activity_main.cpp  Testbench driver recording every net's toggles
// ============================================================================

#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "trc_top_tb"}};

    const std::string saif_arg = context->commandArgsPlusMatch("saif=");
    if (saif_arg.empty()) {
        VL_PRINTF("FAIL activity: no +saif=FILE given\n");
        return 1;
    }

    // Toggle counts from the first evaluation to the bench's finish
    VerilatedSaifC trace;
    bench->trace(&trace, 99);
    trace.open(saif_arg.substr(6).c_str());

    while (!context->gotFinish()) {
        bench->eval();
        trace.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    if (!context->gotFinish()) {
        VL_PRINTF("FAIL activity: the bench stopped without finishing\n");
        return 1;
    }
    bench->final();
    trace.close();
    return 0;
}
