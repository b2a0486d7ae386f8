// Tile bench harness

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtile_unit_top.h"
#include "verilated.h"

struct Word {
    uint32_t part[4];
};

struct DotResult {
    unsigned kind;
    uint32_t value;
};

static std::vector<std::string> data_lines(const char *path) {
    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", path);
        std::exit(2);
    }
    std::vector<std::string> lines;
    std::string text;
    while (std::getline(file, text)) {
        if (text.empty() || text.rfind("//", 0) == 0) {
            continue;
        }
        lines.push_back(text);
    }
    return lines;
}

static uint32_t parse_hex(const std::string &text, const char *path) {
    char *end = nullptr;
    unsigned long value = std::strtoul(text.c_str(), &end, 16);
    if (text.empty() || *end != '\0') {
        std::fprintf(stderr, "%s: unparsed value '%s'\n", path, text.c_str());
        std::exit(2);
    }
    return static_cast<uint32_t>(value);
}

static std::vector<Word> read_words(const char *path) {
    std::vector<Word> words;
    for (const std::string &line : data_lines(path)) {
        if (line.size() != 32) {
            std::fprintf(stderr, "%s: word '%s' is not 32 digits\n", path, line.c_str());
            std::exit(2);
        }
        Word word;
        for (int part = 0; part < 4; part++) {
            word.part[3 - part] = parse_hex(line.substr(8 * part, 8), path);
        }
        words.push_back(word);
    }
    return words;
}

int main(int argc, char **argv) {
    if (argc != 7) {
        std::fprintf(stderr, "usage: %s MODE BUS_HEX RES_HEX DOTS SEED TILE (MODE: rows or gaps)\n", argv[0]);
        return 2;
    }
    const std::string mode = argv[1];
    if (mode != "rows" && mode != "gaps") {
        std::fprintf(stderr, "unknown mode %s\n", mode.c_str());
        return 2;
    }
    const std::vector<Word> words = read_words(argv[2]);
    std::vector<uint32_t> expected_results;
    for (const std::string &line : data_lines(argv[3])) {
        expected_results.push_back(parse_hex(line, argv[3]));
    }
    std::vector<DotResult> expected_dots;
    for (const std::string &line : data_lines(argv[4])) {
        std::istringstream fields(line);
        std::string kind;
        std::string value;
        fields >> kind >> value;
        expected_dots.push_back(DotResult{parse_hex(kind, argv[4]), parse_hex(value, argv[4])});
    }
    if (words.size() != 2072 || expected_results.size() != 128 || expected_dots.size() != 385) {
        std::fprintf(stderr, "case files have the wrong length\n");
        return 2;
    }
    std::mt19937 random(static_cast<unsigned>(std::strtoul(argv[5], nullptr, 10)));
    const unsigned tile = static_cast<unsigned>(std::strtoul(argv[6], nullptr, 10)) & 15;

    auto *top = new Vtile_unit_top;
    top->eval();
    const int lanes = top->lanes;
    const int word_cycles = 8 / lanes;
    const std::string name = "tile " + mode;
    std::printf("%s: %d lanes, tile %u\n", name.c_str(), lanes, tile);

    size_t passed = 0;
    size_t failed = 0;
    uint64_t cycle = 0;
    size_t dot_index = 0;
    size_t result_index = 0;
    int begin_count = 0;
    int end_count = 0;
    uint64_t end1_cycle = 0;
    uint64_t first_score2_cycle = 0;
    long latency = -1;
    std::deque<uint64_t> last_words;

    auto fail = [&](const std::string &text) {
        failed++;
        if (failed <= 12) {
            std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), text.c_str());
        }
    };

    // Check the tile's outputs in one cycle, then clock it
    auto tick = [&]() {
        top->clk = 0;
        top->eval();
        char text[200];
        if (top->begin1) {
            begin_count++;
            if (dot_index != 1) {
                fail("begin1 out of order");
            }
        }
        if (top->end1) {
            end_count++;
            end1_cycle = cycle;
            if (dot_index != 129) {
                fail("end1 out of order");
            }
        }
        if (top->dot_valid) {
            if (dot_index >= expected_dots.size()) {
                fail("extra dot product");
            } else {
                const DotResult &want = expected_dots[dot_index];
                if (top->dot_kind != want.kind || top->dot_value != want.value) {
                    std::snprintf(text, sizeof text, "dot product %zu: got kind %u %08x, expected kind %u %08x",
                                  dot_index, top->dot_kind, top->dot_value, want.kind, want.value);
                    fail(text);
                } else {
                    passed++;
                }
                if (want.kind == 1 && first_score2_cycle == 0) {
                    first_score2_cycle = cycle;
                }
            }
            dot_index++;
        }
        if (top->res_valid) {
            if (result_index >= expected_results.size() || last_words.empty()) {
                fail("extra result");
            } else {
                const long measured = static_cast<long>(cycle - last_words.front());
                last_words.pop_front();
                if (latency < 0) {
                    latency = measured;
                    std::printf("%s: result latency %ld cycles from V2 word 7 at the port\n", name.c_str(), latency);
                }
                if (measured != latency) {
                    std::snprintf(text, sizeof text, "result %zu: latency %ld", result_index, measured);
                    fail(text);
                } else if (top->res_data != expected_results[result_index]) {
                    std::snprintf(text, sizeof text, "result %zu: got %08x, expected %08x", result_index,
                                  top->res_data, expected_results[result_index]);
                    fail(text);
                } else {
                    passed++;
                }
            }
            result_index++;
        }
        top->clk = 1;
        top->eval();
        cycle++;
    };

    // Idle bus cycles carry random data and opcodes
    auto idle = [&](int count) {
        for (int i = 0; i < count; i++) {
            top->bus_valid = 0;
            top->bus_op = random() & 7;
            top->bus_tag = random() & 127;
            for (int part = 0; part < 4; part++) {
                top->bus_data[part] = random();
            }
            tick();
        }
    };

    // One bus word, followed by the idle cycles of its slot
    auto send = [&](unsigned op, unsigned tag, const Word &word) {
        top->bus_valid = 1;
        top->bus_op = op;
        top->bus_tag = tag;
        for (int part = 0; part < 4; part++) {
            top->bus_data[part] = word.part[part];
        }
        tick();
        idle(word_cycles - 1);
    };
    // Row words come one a cycle, as the gearbox gives them
    auto send_row = [&](unsigned op, unsigned tag, const Word &word) {
        top->bus_valid = 1;
        top->bus_op = op;
        top->bus_tag = tag;
        for (int part = 0; part < 4; part++) {
            top->bus_data[part] = word.part[part];
        }
        tick();
    };
    auto random_word = [&]() {
        Word word;
        for (int part = 0; part < 4; part++) {
            word.part[part] = random();
        }
        return word;
    };
    auto gap = [&](int most) {
        if (mode == "gaps") {
            const int choice = random() % 3;
            idle(choice == 0 ? 0 : static_cast<int>(random() % (most + 1)));
        }
    };

    // Reset
    top->tile_id = tile;
    top->rst_n = 0;
    idle(6);
    top->rst_n = 1;
    idle(3);

    // Rows of all sixteen tiles, ours with the case data
    std::printf("%s: loading rows\n", name.c_str());
    for (unsigned row = 0; row < 16; row++) {
        for (unsigned vector = 0; vector < 3; vector++) {
            for (unsigned w = 0; w < 8; w++) {
                const Word word = row == tile ? words[8 * vector + w] : random_word();
                send_row(1 + vector, (row << 3) | w, word);
                gap(5);
            }
        }
    }
    idle(40);

    // Pass one
    std::printf("%s: pass one\n", name.c_str());
    send(7, 0, random_word());
    for (unsigned key = 0; key < 128; key++) {
        for (unsigned w = 0; w < 8; w++) {
            send(4, w, words[24 + 8 * key + w]);
        }
        if (key != 127) {
            gap(30);
        }
    }
    send(7, 1, random_word());

    // Leave exactly the LSE gap between END1 and the first K2 word
    idle(64 - word_cycles);
    gap(20);

    // Pass two
    std::printf("%s: pass two\n", name.c_str());
    for (unsigned key = 0; key < 128; key++) {
        for (unsigned w = 0; w < 8; w++) {
            send(5, w, words[24 + 8 * key + w]);
        }
        gap(12);
        for (unsigned w = 0; w < 8; w++) {
            if (w == 7) {
                last_words.push_back(cycle);
            }
            send(6, w, words[1048 + 8 * key + w]);
        }
        gap(40);
    }
    idle(300);

    // Totals
    if (dot_index != expected_dots.size()) {
        fail("dot products: " + std::to_string(dot_index) + " of " + std::to_string(expected_dots.size()));
    }
    if (result_index != expected_results.size()) {
        fail("results: " + std::to_string(result_index) + " of " + std::to_string(expected_results.size()));
    }
    if (begin_count != 1 || end_count != 1) {
        fail("markers: " + std::to_string(begin_count) + " begin1, " + std::to_string(end_count) + " end1");
    } else {
        std::printf("%s: end1 reaches the scalar unit %llu cycles before the first pass-two score\n", name.c_str(),
                    static_cast<unsigned long long>(first_score2_cycle - end1_cycle));
        if (first_score2_cycle < end1_cycle + 64) {
            fail("end1 less than 64 cycles ahead of the first pass-two score");
        }
    }

    std::printf("%s: %zu passed, %zu failed\n", name.c_str(), passed, failed);
    delete top;
    return failed == 0 ? 0 : 1;
}
