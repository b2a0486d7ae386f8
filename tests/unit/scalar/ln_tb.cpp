// Logarithm unit bench

#include <cstdint>
#include <cstdio>
#include <vector>

#include "Vln_harness.h"
#include "verilated.h"

static const int LATENCY = 17;

static void tick(Vln_harness *dut) {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
}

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
    while (std::fscanf(file, "%x %x", &x, &y) == 2) {
        inputs.push_back(x);
        expected.push_back(y);
    }
    bool parsed = std::feof(file);
    std::fclose(file);
    if (!parsed || inputs.empty()) {
        std::fprintf(stderr, "unparsed line after %zu vectors\n", inputs.size());
        return 2;
    }

    // Reset for two cycles
    Vln_harness *dut = new Vln_harness;
    dut->clk = 0;
    dut->rst_n = 0;
    dut->start = 0;
    dut->eval();
    tick(dut);
    tick(dut);
    dut->rst_n = 1;

    // Start one operand at a time, with a changing gap, and expect done exactly LATENCY cycles later
    size_t total = inputs.size();
    size_t passed = 0;
    size_t failed = 0;
    for (size_t index = 0; index < total; index++) {
        dut->x = inputs[index];
        dut->start = 1;
        tick(dut);
        dut->start = 0;
        dut->x = ~inputs[index];
        int cycles = 1;
        while (!dut->done && cycles < 4 * LATENCY) {
            tick(dut);
            cycles++;
        }
        bool good = dut->done && cycles == LATENCY && dut->y == expected[index];
        if (good) {
            passed++;
        } else {
            failed++;
            if (failed <= 10) {
                std::printf("FAIL ln(%08x) = %08x after %d cycles, expected %08x after %d\n",
                            inputs[index], dut->y, cycles, expected[index], LATENCY);
            }
        }
        for (size_t gap = 0; gap < index % 3; gap++) {
            tick(dut);
        }
        if ((index + 1) % 25000 == 0) {
            std::printf("ln: %zu of %zu checked\n", index + 1, total);
            std::fflush(stdout);
        }
    }
    delete dut;
    std::printf("%zu passed, %zu failed\n", passed, failed);
    return failed == 0 && passed == total ? 0 : 1;
}
