// Bench run with the design's switching activity recorded as SAIF between two times

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static uint64_t plusarg_time(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.rfind(prefix, 0) != 0) return 0;
    return std::strtoull(match.c_str() + prefix.size(), nullptr, 10);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    // Window in simulation time units (ps). With saif_to equal to saif_from the file holds the opening
    // dump alone, and with no file the run records nothing.
    const uint64_t from = plusarg_time(context.get(), "saif_from");
    const uint64_t to = plusarg_time(context.get(), "saif_to");
    const std::string match = context->commandArgsPlusMatch("saif_file");
    const std::string file = match.empty() ? "" : match.substr(std::string{"+saif_file="}.size());
    const bool record = !file.empty() && to >= from;

    std::unique_ptr<VerilatedSaifC> saif;
    bool done = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (record && !saif && !done && now >= from) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->dumpvars(0, "TOP.pbuf_tb.dut");
            saif->open(file.c_str());
            saif->dump(now);
            std::printf("SAIF open %llu\n", static_cast<unsigned long long>(now));
        } else if (saif) {
            saif->dump(now);
        }
        if (saif && now >= to) {
            saif->close();
            saif.reset();
            done = true;
            std::printf("SAIF close %llu\n", static_cast<unsigned long long>(now));
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif) {
        std::printf("SAIF ended early\n");
        return 1;
    }
    top->final();
    return 0;
}
