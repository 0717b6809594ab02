#include <memory>
#include "verilated.h"
#include "Vbench.h"

// the main that --binary writes exits with 0 whatever the final blocks report, so an
// error raised there is lost; this one exits with 1 after any error of the run
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return context->errorCount() == 0 ? 0 : 1;
}
