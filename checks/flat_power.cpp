#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vflat_power.h"
#include "verilated.h"
#include "verilated_syms.h"

// A net's value is read once per time slot, after the slot has settled, so that steps within one
// slot make no transition. This is the zero-delay view: glitches never show.
struct Net {
    std::string scope;
    std::string name;
    const uint8_t* data;
    size_t bytes;
    int bits;
    int low;
    bool ascending;
    size_t first;
};

struct Bit {
    uint64_t toggles = 0;
    uint64_t high = 0;
    uint64_t since = 0;
};

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vflat_power> model{new Vflat_power{context.get(), "TOP"}};

    const std::string counts = plusarg(context.get(), "counts=");
    const std::string root = plusarg(context.get(), "flat_scope=");
    if (counts.empty() || root.empty()) {
        fprintf(stderr, "flat_power: +counts= and +flat_scope= are required\n");
        return 2;
    }
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string from_arg = plusarg(context.get(), "from_ns=");
    const std::string to_arg = plusarg(context.get(), "to_ns=");
    const uint64_t from = from_arg.empty() ? 0 : std::llround(atof(from_arg.c_str()) * per_ns);
    const uint64_t to = to_arg.empty() ? UINT64_MAX : std::llround(atof(to_arg.c_str()) * per_ns);

    // public nets under the design's scope
    std::vector<Net> nets;
    size_t total_bits = 0;
    size_t total_bytes = 0;
    for (const auto& entry : *context->scopeNameMap()) {
        const std::string scope = entry.first;
        if (scope != root && scope.rfind(root + ".", 0) != 0) continue;
        const VerilatedVarNameMap* vars = entry.second->varsp();
        if (!vars) continue;
        const std::string inner = scope == root ? "" : scope.substr(root.size() + 1);
        for (const auto& item : *vars) {
            const VerilatedVar& var = item.second;
            if (var.udims() > 0 || var.vltype() == VLVT_STRING || var.vltype() == VLVT_REAL
                || var.vltype() == VLVT_PTR)
                continue;
            Net net;
            net.scope = inner;
            net.name = item.first;
            net.data = static_cast<const uint8_t*>(var.datap());
            net.bytes = var.entSize();
            net.bits = var.entBits();
            net.low = var.pdims() ? var.packedRanges()[0].low() : 0;
            net.ascending = var.pdims() && var.packedRanges()[0].left() < var.packedRanges()[0].right();
            net.first = total_bits;
            total_bits += net.bits;
            total_bytes += net.bytes;
            nets.push_back(net);
        }
    }
    if (nets.empty()) {
        fprintf(stderr, "flat_power: no public net under %s\n", root.c_str());
        return 2;
    }

    std::vector<uint8_t> settled(total_bytes);
    std::vector<Bit> state(total_bits);
    auto clip = [&](uint64_t time) { return std::min(std::max(time, from), to); };
    auto take = [&](bool counted) {
        const uint64_t time = context->time();
        uint8_t* previous = settled.data();
        for (const Net& net : nets) {
            if (counted && memcmp(previous, net.data, net.bytes) != 0) {
                for (int bit = 0; bit < net.bits; bit++) {
                    const int was = previous[bit >> 3] >> (bit & 7) & 1;
                    const int now = net.data[bit >> 3] >> (bit & 7) & 1;
                    if (was == now) continue;
                    Bit& one = state[net.first + bit];
                    if (was) one.high += clip(time) - clip(one.since);
                    one.since = time;
                    one.toggles += time > from && time <= to;
                }
            }
            memcpy(previous, net.data, net.bytes);
            previous += net.bytes;
        }
    };

    // event loop of a timed model; values found at time 0 are the start, not transitions
    model->eval();
    take(false);
    while (!context->gotFinish()) {
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
        model->eval();
        take(true);
    }
    model->final();

    const uint64_t end = context->time();
    FILE* file = fopen(counts.c_str(), "w");
    if (!file) {
        fprintf(stderr, "flat_power: cannot write %s\n", counts.c_str());
        return 2;
    }
    fprintf(file, "window\t%.3f\t%.3f\t%.3f\t%s\n", clip(0) / per_ns, clip(end) / per_ns, end / per_ns,
            context->gotFinish() ? "finished" : "stopped");
    const uint8_t* previous = settled.data();
    for (const Net& net : nets) {
        for (int bit = 0; bit < net.bits; bit++) {
            Bit& one = state[net.first + bit];
            if (previous[bit >> 3] >> (bit & 7) & 1) one.high += clip(end) - clip(one.since);
            std::string name = net.name;
            if (net.bits > 1 || net.low != 0) {
                const int index = net.ascending ? net.low + net.bits - 1 - bit : net.low + bit;
                name += "[" + std::to_string(index) + "]";
            }
            fprintf(file, "%s\t%s\t%" PRIu64 "\t%" PRIu64 "\n", net.scope.c_str(), name.c_str(), one.toggles,
                    one.high);
        }
        previous += net.bytes;
    }
    fclose(file);
    return 0;
}
