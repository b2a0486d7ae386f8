// Dot-product unit bench harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vdot_unit_top.h"
#include "verilated.h"

struct DotVector {
    uint16_t a[64];
    uint16_t b[64];
    uint32_t expected;
};

struct Pending {
    size_t index;
    uint64_t start_cycle;
    unsigned tag;
};

static std::vector<DotVector> read_vectors(const char *path) {
    std::vector<DotVector> vectors;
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
        if (values.size() != 129) {
            std::fprintf(stderr, "%s:%zu: expected 129 fields\n", path, line_number);
            std::exit(2);
        }
        DotVector vector;
        for (int i = 0; i < 64; i++) {
            vector.a[i] = static_cast<uint16_t>(values[i]);
            vector.b[i] = static_cast<uint16_t>(values[64 + i]);
        }
        vector.expected = values[128];
        vectors.push_back(vector);
    }
    return vectors;
}

static void set_elements(VlWide<4> &port, const uint16_t *elements, int count) {
    for (int word = 0; word < 4; word++) {
        port[word] = 0;
    }
    for (int i = 0; i < count; i++) {
        port[i / 2] |= static_cast<uint32_t>(elements[i]) << (16 * (i % 2));
    }
}

int main(int argc, char **argv) {
    if (argc != 4) {
        std::fprintf(stderr, "usage: %s MODE VECTOR_FILE SEED (MODE: back_to_back or gaps)\n", argv[0]);
        return 2;
    }
    const std::string mode = argv[1];
    if (mode != "back_to_back" && mode != "gaps") {
        std::fprintf(stderr, "unknown mode %s\n", mode.c_str());
        return 2;
    }
    std::vector<DotVector> vectors = read_vectors(argv[2]);
    std::mt19937 random(static_cast<unsigned>(std::strtoul(argv[3], nullptr, 10)));

    auto *top = new Vdot_unit_top;
    const int lanes = [&] {
        top->eval();
        return static_cast<int>(top->lanes);
    }();
    const int dot_cycles = 64 / lanes;
    std::printf("dot %s: %zu vectors, %d lanes\n", mode.c_str(), vectors.size(), lanes);

    size_t passed = 0;
    size_t failed = 0;
    uint64_t cycle = 0;
    long latency = -1;
    long marker_delay = -1;
    std::deque<Pending> pending;
    std::deque<uint64_t> markers;
    uint64_t last_start = 0;

    auto report = [&](const char *what) {
        failed++;
        if (failed <= 10) {
            std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what);
        }
    };

    // Advance one cycle and check what the unit gives in it
    auto tick = [&]() {
        top->clk = 0;
        top->eval();
        if (top->rst_n && top->result_valid) {
            if (pending.empty()) {
                report("result without a dot product");
            } else {
                Pending item = pending.front();
                pending.pop_front();
                const long measured = static_cast<long>(cycle - item.start_cycle);
                if (latency < 0) {
                    latency = measured;
                    std::printf("dot %s: latency %ld cycles\n", mode.c_str(), latency);
                }
                char text[160];
                if (measured != latency) {
                    std::snprintf(text, sizeof text, "latency %ld, expected %ld", measured, latency);
                    report(text);
                } else if (top->result != vectors[item.index].expected || top->result_tag != item.tag) {
                    std::snprintf(text, sizeof text, "vector %zu: got %08x tag %u, expected %08x tag %u",
                                  item.index, top->result, top->result_tag, vectors[item.index].expected,
                                  item.tag);
                    report(text);
                } else {
                    passed++;
                }
            }
        }
        if (top->rst_n && top->marker_out) {
            if (markers.empty()) {
                report("marker without an input marker");
            } else {
                const long measured = static_cast<long>(cycle - markers.front());
                markers.pop_front();
                if (marker_delay < 0) {
                    marker_delay = measured;
                    std::printf("dot %s: marker delay %ld cycles\n", mode.c_str(), marker_delay);
                }
                if (measured != marker_delay) {
                    report("marker delay changed");
                }
                if (!pending.empty() && pending.front().start_cycle + marker_delay < cycle) {
                    report("marker passed a result");
                }
            }
        }
        top->clk = 1;
        top->eval();
        cycle++;
        top->start = 0;
        top->marker_in = 0;
    };

    // Reset with random inputs
    top->rst_n = 0;
    for (int i = 0; i < 5; i++) {
        top->start = random() & 1;
        tick();
    }
    top->rst_n = 1;

    uint16_t garbage[8];
    for (size_t index = 0; index < vectors.size(); index++) {
        // Idle cycles with random operands and the odd marker
        int gap = 0;
        if (mode == "gaps") {
            const int choice = random() % 4;
            gap = choice == 0 ? 0 : (choice == 1 ? 1 + random() % 4 : (choice == 2 ? 1 + random() % 16 : random() % 60));
        }
        for (int i = 0; i < gap; i++) {
            for (int lane = 0; lane < 8; lane++) {
                garbage[lane] = static_cast<uint16_t>(random());
            }
            set_elements(top->a_elements, garbage, lanes);
            set_elements(top->b_elements, garbage, lanes);
            if (cycle >= last_start + dot_cycles && random() % 8 == 0 && markers.empty()) {
                top->marker_in = 1 + random() % 3;
                markers.push_back(cycle);
            }
            tick();
        }

        // One dot product, lanes elements a cycle
        const DotVector &vector = vectors[index];
        pending.push_back(Pending{index, cycle, static_cast<unsigned>(index % 4)});
        last_start = cycle;
        for (int step = 0; step < dot_cycles; step++) {
            top->start = step == 0;
            top->start_tag = static_cast<uint8_t>(index % 4);
            set_elements(top->a_elements, vector.a + step * lanes, lanes);
            set_elements(top->b_elements, vector.b + step * lanes, lanes);
            tick();
        }
        if ((index + 1) % 1000 == 0) {
            std::printf("dot %s: %zu dot products issued\n", mode.c_str(), index + 1);
            std::fflush(stdout);
        }
    }

    // Drain
    for (int i = 0; i < 200; i++) {
        tick();
    }
    if (!pending.empty()) {
        failed += pending.size();
        std::printf("FAIL %zu results missing\n", pending.size());
    }
    if (!markers.empty()) {
        failed += markers.size();
        std::printf("FAIL %zu markers missing\n", markers.size());
    }

    std::printf("dot %s: %zu passed, %zu failed\n", mode.c_str(), passed, failed);
    delete top;
    return failed == 0 && passed == vectors.size() ? 0 : 1;
}
