// -----------------------------------------------------------------------------
// idle_power_main.cpp: gate-level run with VCD inside the power windows
// -----------------------------------------------------------------------------
#include "Vidle_power_top.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cmath>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

// =============================================================================
// Markers
// =============================================================================
static std::vector<int> markers;

extern "C" void idle_power_marker(int id) { markers.push_back(id); }

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

// =============================================================================
// Run
// =============================================================================
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string folder = plusarg(*context, "idle_power_dir=");
    if (folder.empty()) {
        std::fprintf(stderr, "idle_power: +idle_power_dir=FOLDER is required\n");
        return 1;
    }
    auto top = std::make_unique<Vidle_power_top>(context.get(), "");

    VerilatedVcdC trace;
    top->trace(&trace, 99);
    trace.dumpvars(99, "idle_power_top.bench.dut");

    FILE* log = std::fopen((folder + "/windows.txt").c_str(), "w");
    if (!log) {
        std::fprintf(stderr, "idle_power: cannot write %s/windows.txt\n", folder.c_str());
        return 1;
    }
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());

    // markers 0 and 2 open a window, 1 and 3 close it
    static const char* const names[] = {"full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"};
    static const char* const files[] = {"full.vcd", "", "idle.vcd", ""};
    while (!context->gotFinish()) {
        top->eval();
        for (const int id : markers) {
            if (id < 0 || id > 3) continue;
            std::fprintf(log, "%s %.3f\n", names[id], context->time() / per_ns);
            if (id % 2 == 0 && !trace.isOpen()) {
                trace.open((folder + "/" + files[id]).c_str());
            } else if (id % 2 == 1 && trace.isOpen()) {
                trace.dump(context->time());
                trace.close();
            }
        }
        markers.clear();
        if (trace.isOpen()) trace.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    // a window still open at the end has no closing marker
    if (trace.isOpen()) {
        std::fprintf(log, "unclosed_window_ns %.3f\n", context->time() / per_ns);
        trace.close();
    }
    std::fclose(log);
    top->final();
    return context->gotFinish() ? 0 : 1;
}
