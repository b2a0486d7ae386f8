// Exponential unit bench

#include <cstdint>
#include <cstdio>
#include <vector>

#include "Vattn_exp.h"
#include "verilated.h"

static const int LATENCY = 8;

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
        return 2;
    }

    // Read the vectors
    std::FILE *file = std::fopen(argv[1], "r");
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }
    std::vector<uint32_t> inputs;
    std::vector<uint32_t> expected;
    unsigned x, y;
    int fields;
    while ((fields = std::fscanf(file, "%x %x", &x, &y)) == 2) {
        inputs.push_back(x);
        expected.push_back(y);
    }
    bool parsed = std::feof(file);
    std::fclose(file);
    if (!parsed || inputs.empty()) {
        std::fprintf(stderr, "unparsed line after %zu vectors\n", inputs.size());
        return 2;
    }

    // Present one operand a cycle and compare LATENCY edges later
    Vattn_exp *dut = new Vattn_exp;
    size_t total = inputs.size();
    size_t passed = 0;
    size_t failed = 0;
    dut->clk = 0;
    dut->lend = 0;
    dut->eval();
    for (size_t edge = 1; edge <= total + LATENCY; edge++) {
        dut->x = (edge - 1 < total) ? inputs[edge - 1] : 0;
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        if (edge < (size_t)LATENCY) {
            continue;
        }
        size_t index = edge - LATENCY;
        if (index >= total) {
            continue;
        }
        if (dut->y == expected[index]) {
            passed++;
        } else {
            failed++;
            if (failed <= 10) {
                std::printf("FAIL exp(%08x) = %08x, expected %08x\n", inputs[index], dut->y, expected[index]);
            }
        }
        if ((index + 1) % 25000 == 0) {
            std::printf("exp: %zu of %zu checked\n", index + 1, total);
            std::fflush(stdout);
        }
    }
    delete dut;
    std::printf("%zu passed, %zu failed\n", passed, failed);
    return failed == 0 && passed == total ? 0 : 1;
}
