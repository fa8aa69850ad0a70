// Workload activity of the netlist
#include <memory>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "taree_tb"}};

    // Count toggles from time zero, over the whole run
    const char* path = context->commandArgsPlusMatch("saif=");
    if (!path[0]) {
        VL_PRINTF("activity: no +saif=FILE given\n");
        return 1;
    }
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(path + 6);

    // Step from one time slot to the next until the testbench finishes
    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    saif.close();
    if (!context->gotFinish()) {
        VL_PRINTF("activity: testbench stopped without $finish\n");
        return 1;
    }
    return 0;
}
