// Scalar unit bench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <vector>

#include "Vattn_scalar.h"
#include "verilated.h"

// Cycles from a DP on the dot interface to its result
static const int RESULT_LATENCY = 18;
static const int KEYS = 128;
static const int LSE_GAP = 64;

enum Kind { SCORE1 = 0, SCORE2 = 1, DP = 2, DVAL = 3 };

struct Row {
    uint32_t d_value;
    uint32_t score[KEYS];
    uint32_t dp[KEYS];
    uint32_t expected[KEYS];
};

struct Pending {
    uint64_t cycle;
    uint32_t data;
    int row;
    int key;
};

static Vattn_scalar *dut;
static uint64_t cycle;
static std::deque<Pending> pending;
static long passed;
static long failed;
static long errors;

// Clock one cycle, checking the result port against what is due
static void tick() {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    cycle++;
    bool due = !pending.empty() && pending.front().cycle == cycle;
    if (dut->res_valid && !due) {
        errors++;
        if (errors <= 10) {
            std::printf("FAIL unexpected res_valid at cycle %llu\n", (unsigned long long)cycle);
        }
    }
    if (due) {
        Pending item = pending.front();
        pending.pop_front();
        if (dut->res_valid && dut->res_data == item.data) {
            passed++;
        } else {
            failed++;
            if (failed <= 10) {
                std::printf("FAIL row %d key %d: res_valid %d res_data %08x, expected %08x\n", item.row, item.key,
                            dut->res_valid, dut->res_data, item.data);
            }
        }
    }
}

static void idle(int cycles) {
    for (int index = 0; index < cycles; index++) {
        tick();
    }
}

static void drive(int kind, uint32_t value) {
    dut->dot_valid = 1;
    dut->dot_kind = kind;
    dut->dot_value = value;
    tick();
    dut->dot_valid = 0;
    dut->dot_kind = 0;
    dut->dot_value = 0xDEADBEEF;
}

static void pulse(bool first) {
    if (first) {
        dut->begin1 = 1;
    } else {
        dut->end1 = 1;
    }
    tick();
    dut->begin1 = 0;
    dut->end1 = 0;
}

// Extra gap before a dot result: none, or random under the gaps schedule
static int extra(int schedule) {
    if (schedule != 2) {
        return 0;
    }
    int choice = std::rand() % 8;
    return choice < 4 ? 0 : choice < 7 ? std::rand() % 12 : std::rand() % 40;
}

// One row as the tile delivers it, at a key interval of 16 (four lanes) or 8 (eight lanes)
static void run_row(const Row &row, int index, int interval, int schedule) {
    drive(DVAL, row.d_value);
    idle(5 + extra(schedule));
    pulse(true);
    idle(interval - 1);

    // Pass one: the last score is followed directly by END1
    for (int key = 0; key < KEYS; key++) {
        drive(SCORE1, row.score[key]);
        if (key + 1 < KEYS) {
            idle(interval - 1 + extra(schedule));
        }
    }
    pulse(false);
    idle(LSE_GAP - 1);

    // Pass two: SCORE2, then DP one interval later
    for (int key = 0; key < KEYS; key++) {
        drive(SCORE2, row.score[key]);
        idle(interval - 1 + extra(schedule));
        drive(DP, row.dp[key]);
        pending.push_back({cycle + RESULT_LATENCY - 1, row.expected[key], index, key});
        idle(interval - 1 + extra(schedule));
    }
    idle(RESULT_LATENCY + 4);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s ROWS_FILE\n", argv[0]);
        return 2;
    }

    // Read the rows
    std::FILE *file = std::fopen(argv[1], "r");
    if (!file) {
        std::fprintf(stderr, "cannot open %s\n", argv[1]);
        return 2;
    }
    std::vector<Row> rows;
    char tag[4];
    bool parsed = true;
    while (std::fscanf(file, "%3s", tag) == 1) {
        Row row;
        if (std::strcmp(tag, "R") != 0 || std::fscanf(file, "%x", &row.d_value) != 1) {
            parsed = false;
            break;
        }
        for (int key = 0; key < KEYS && parsed; key++) {
            parsed = std::fscanf(file, "%3s %x %x %x", tag, &row.score[key], &row.dp[key], &row.expected[key]) == 4 &&
                     std::strcmp(tag, "K") == 0;
        }
        if (!parsed) {
            break;
        }
        rows.push_back(row);
    }
    parsed = parsed && std::feof(file);
    std::fclose(file);
    if (!parsed || rows.empty()) {
        std::fprintf(stderr, "unparsed line after %zu rows\n", rows.size());
        return 2;
    }

    // Reset
    dut = new Vattn_scalar;
    dut->clk = 0;
    dut->rst_n = 0;
    dut->begin1 = 0;
    dut->end1 = 0;
    dut->dot_valid = 0;
    dut->eval();
    idle(3);
    dut->rst_n = 1;
    idle(2);

    // Every row under three schedules: four-lane interval, eight-lane interval, eight-lane with random gaps
    std::srand(1);
    const char *names[3] = {"interval 16", "interval 8", "interval 8 with gaps"};
    const int intervals[3] = {16, 8, 8};
    for (int schedule = 0; schedule < 3; schedule++) {
        for (size_t index = 0; index < rows.size(); index++) {
            run_row(rows[index], (int)index, intervals[schedule], schedule);
        }
        std::printf("scalar: %s, %zu rows done, %ld keys passed, %ld failed\n", names[schedule], rows.size(), passed,
                    failed + errors);
        std::fflush(stdout);
    }
    if (!pending.empty()) {
        failed += (long)pending.size();
        std::printf("FAIL %zu results never came\n", pending.size());
    }
    delete dut;
    std::printf("%ld passed, %ld failed\n", passed, failed + errors);
    return failed + errors == 0 ? 0 : 1;
}
