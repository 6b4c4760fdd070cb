#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Macro {
    std::string path;
    bool enabled = false;
    bool write = false;
    uint64_t since_ps = 0;
    uint64_t enabled_ps = 0;
    uint64_t read_ps = 0;
    uint64_t read_edges = 0;
    uint64_t write_edges = 0;
};

std::vector<Macro> macros;
bool window_open = false;

uint64_t now_ps() {
    return Verilated::threadContextp()->time();
}

// credit the time since the last change to the level that held
void settle(Macro& macro, uint64_t now) {
    if (window_open) {
        const uint64_t held = now - macro.since_ps;
        if (macro.enabled)
            macro.enabled_ps += held;
        if (macro.enabled && !macro.write)
            macro.read_ps += held;
    }
    macro.since_ps = now;
}

bool plusarg(VerilatedContext& context, const char* name, std::string& value) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context.commandArgsPlusMatch(name);
    if (std::strncmp(match, prefix.c_str(), prefix.size()) != 0)
        return false;
    value = match + prefix.size();
    return true;
}

// The simulation counts time in ticks of the finest precision that any
// source declares (the bench's 100 fs), not in ps.
uint64_t tick_fs = 1000;

uint64_t ns_to_ticks(const std::string& text) {
    return static_cast<uint64_t>(std::atof(text.c_str()) * 1.0e6 / tick_fs + 0.5);
}

unsigned long long ticks_to_ps(uint64_t ticks) {
    return static_cast<unsigned long long>(ticks * tick_fs / 1000);
}

}  // namespace

extern "C" int power_sram_register(const char* path) {
    macros.push_back(Macro{path});
    return static_cast<int>(macros.size() - 1);
}

extern "C" void power_sram_level(int id, unsigned char enabled, unsigned char write) {
    Macro& macro = macros[id];
    if (macro.enabled == static_cast<bool>(enabled) && macro.write == static_cast<bool>(write))
        return;
    settle(macro, now_ps());
    macro.enabled = enabled;
    macro.write = write;
}

extern "C" void power_sram_access(int id, unsigned char write) {
    if (!window_open)
        return;
    if (write)
        macros[id].write_edges++;
    else
        macros[id].read_edges++;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "");
    tick_fs = static_cast<uint64_t>(std::llround(std::pow(10.0, 15 + context->timeprecision())));

    std::string start_text;
    std::string end_text;
    std::string saif_path;
    const bool tracing = plusarg(*context, "window_start_ns", start_text)
                         && plusarg(*context, "window_end_ns", end_text)
                         && plusarg(*context, "saif", saif_path);
    const uint64_t start_ps = tracing ? ns_to_ticks(start_text) : 0;
    const uint64_t end_ps = tracing ? ns_to_ticks(end_text) : 0;

    // The SAIF writer counts the first value it records as a toggle from 0,
    // so the values at the window start are written to a file of their own
    // and taken off again when the windows are merged.
    VerilatedSaifC start_trace;
    VerilatedSaifC window_trace;
    bool started = false;
    bool ended = false;
    uint64_t open_ps = 0;
    uint64_t close_ps = 0;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        if (tracing && !started && now >= start_ps) {
            top->trace(&start_trace, 99);
            start_trace.open((saif_path + ".start").c_str());
            start_trace.dump(now);
            start_trace.close();
            top->trace(&window_trace, 99);
            window_trace.open(saif_path.c_str());
            for (Macro& macro : macros)
                settle(macro, now);
            started = true;
            window_open = true;
            open_ps = now;
        }

        if (window_open) {
            window_trace.dump(now);
            if (now >= end_ps) {
                for (Macro& macro : macros)
                    settle(macro, now);
                window_trace.close();
                window_open = false;
                ended = true;
                close_ps = now;
            }
        }

        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    if (window_open)
        window_trace.close();
    top->final();

    if (!tracing)
        return 0;
    if (!ended) {
        std::printf("ACTIVITY window not reached before the run ended\n");
        return 1;
    }
    std::printf("ACTIVITY tick_fs %llu\n", static_cast<unsigned long long>(tick_fs));
    std::printf("ACTIVITY window %llu %llu\n", static_cast<unsigned long long>(open_ps),
                static_cast<unsigned long long>(close_ps));
    for (const Macro& macro : macros)
        std::printf("ACTIVITY macro %s enabled_ps %llu read_ps %llu read_edges %llu write_edges %llu\n",
                    macro.path.c_str(), ticks_to_ps(macro.enabled_ps),
                    ticks_to_ps(macro.read_ps),
                    static_cast<unsigned long long>(macro.read_edges),
                    static_cast<unsigned long long>(macro.write_edges));
    return 0;
}
