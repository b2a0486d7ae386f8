// FP primitive bench harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vfp_unit_top.h"
#include "verilated.h"

struct Vector {
    uint32_t a;
    uint32_t b;
    uint32_t expected;
};

static std::vector<Vector> read_vectors(const char *path, int operands) {
    std::vector<Vector> vectors;
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", path);
        std::exit(2);
    }
    std::string text;
    size_t line_number = 0;
    while (std::getline(file, text)) {
        line_number++;
        std::istringstream fields(text);
        std::vector<uint32_t> values;
        std::string field;
        while (fields >> field) {
            char *end = nullptr;
            unsigned long value = std::strtoul(field.c_str(), &end, 16);
            if (*end != '\0') {
                std::fprintf(stderr, "%s:%zu: unparsed field '%s'\n", path, line_number, field.c_str());
                std::exit(2);
            }
            values.push_back(static_cast<uint32_t>(value));
        }
        if (static_cast<int>(values.size()) != operands + 1) {
            std::fprintf(stderr, "%s:%zu: expected %d fields\n", path, line_number, operands + 1);
            std::exit(2);
        }
        Vector vector{values[0], operands > 1 ? values[1] : 0u, values[operands]};
        vectors.push_back(vector);
    }
    return vectors;
}

static uint32_t output_of(Vfp_unit_top *top, const std::string &op) {
    if (op == "fadd") return top->add_sum;
    if (op == "fadd2") return top->add2_sum;
    if (op == "fadd4") return top->add4_sum;
    if (op == "fadd8") return top->add8_sum;
    if (op == "fmul") return top->mul_product;
    if (op == "bmul") return top->bf16_product;
    if (op == "scale8") return top->scaled;
    return top->rounded;
}

int main(int argc, char **argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: %s OP VECTOR_FILE\n", argv[0]);
        return 2;
    }
    const std::string op = argv[1];
    const bool known = op == "fadd" || op == "fadd2" || op == "fadd4" || op == "fadd8" || op == "fmul" || op == "bmul" || op == "scale8" || op == "bf16";
    if (!known) {
        std::fprintf(stderr, "unknown op %s\n", op.c_str());
        return 2;
    }
    const int operands = (op == "scale8" || op == "bf16") ? 1 : 2;
    std::vector<Vector> vectors = read_vectors(argv[2], operands);

    auto *top = new Vfp_unit_top;
    top->clk = 0;
    top->a = 0;
    top->b = 0;
    top->eval();
    int latency = 0;
    if (op == "fadd") latency = top->add_latency;
    if (op == "fadd2") latency = 2;
    if (op == "fadd4") latency = 4;
    if (op == "fadd8") latency = 8;
    if (op == "fmul") latency = top->mul_latency;

    // Apply one vector a cycle and compare each result after the latency
    size_t passed = 0;
    size_t failed = 0;
    const size_t total_cycles = vectors.size() + static_cast<size_t>(latency);
    for (size_t cycle = 0; cycle < total_cycles; cycle++) {
        if (cycle < vectors.size()) {
            top->a = vectors[cycle].a;
            top->b = vectors[cycle].b;
        }
        top->clk = 0;
        top->eval();
        if (cycle >= static_cast<size_t>(latency)) {
            const Vector &vector = vectors[cycle - latency];
            const uint32_t got = output_of(top, op);
            if (got == vector.expected) {
                passed++;
            } else {
                failed++;
                if (failed <= 10) {
                    std::printf("FAIL %s %08x %08x: got %08x, expected %08x\n", op.c_str(), vector.a, vector.b,
                                got, vector.expected);
                }
            }
        }
        top->clk = 1;
        top->eval();
        if ((cycle + 1) % 50000 == 0) {
            std::printf("%s: %zu cycles\n", op.c_str(), cycle + 1);
            std::fflush(stdout);
        }
    }

    std::printf("%s: %zu passed, %zu failed\n", op.c_str(), passed, failed);
    delete top;
    return failed == 0 && passed == vectors.size() ? 0 : 1;
}
