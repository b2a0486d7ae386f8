// Sweep of the logarithm against its mutant

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <thread>
#include <vector>

#include "Vln_sign_sweep.h"
#include "verilated.h"

namespace {

const uint32_t MANTISSAS = 1u << 23;
const uint64_t BOUND = 1ull << 30;

struct Result {
    uint64_t checked = 0;
    uint64_t differences = 0;
    uint64_t out_of_bound = 0;
    uint64_t lost = 0;
    uint32_t first_difference = 0;
};

void tick(Vln_sign_sweep& model) {
    model.clk = 0;
    model.eval();
    model.clk = 1;
    model.eval();
}

// Run every mantissa in [first, last) with one exponent field
void sweep(uint32_t exponent, uint32_t first, uint32_t last, Result* result) {
    auto context = std::make_unique<VerilatedContext>();
    auto model = std::make_unique<Vln_sign_sweep>(context.get());

    // Reset the units
    model->rst_n = 0;
    model->start = 0;
    model->x = 0;
    tick(*model);
    tick(*model);
    model->rst_n = 1;
    tick(*model);

    for (uint32_t mantissa = first; mantissa < last; ++mantissa) {
        // Start and run the sixteen steps
        model->x = (exponent << 23) | mantissa;
        model->start = 1;
        tick(*model);
        model->start = 0;
        for (int step = 0; step < 16; ++step) {
            if (model->original_busy && model->original_step == 13 && model->original_acc >= BOUND) {
                ++result->out_of_bound;
            }
            tick(*model);
        }

        // Compare the two results
        ++result->checked;
        if (!model->done) {
            ++result->lost;
        } else if (model->original_y != model->mutant_y) {
            if (result->differences == 0) {
                result->first_difference = model->x;
            }
            ++result->differences;
        }
    }
    model->final();
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: %s EXPONENT_FIELD THREADS\n", argv[0]);
        return 2;
    }
    uint32_t exponent = std::strtoul(argv[1], nullptr, 0);
    int threads = std::atoi(argv[2]);
    if (exponent < 1 || exponent > 254 || threads < 1) {
        std::fprintf(stderr, "exponent field must be 1 to 254 and threads at least 1\n");
        return 2;
    }
    std::printf("sweep of exponent field %u, %u arguments on %d threads\n", exponent, MANTISSAS, threads);
    std::fflush(stdout);

    // Split the mantissas between the threads
    std::vector<Result> results(threads);
    std::vector<std::thread> workers;
    for (int index = 0; index < threads; ++index) {
        uint32_t first = static_cast<uint64_t>(MANTISSAS) * index / threads;
        uint32_t last = static_cast<uint64_t>(MANTISSAS) * (index + 1) / threads;
        workers.emplace_back(sweep, exponent, first, last, &results[index]);
    }
    for (auto& worker : workers) {
        worker.join();
    }

    // Add up the misses
    Result total;
    for (const auto& result : results) {
        total.checked += result.checked;
        total.differences += result.differences;
        total.out_of_bound += result.out_of_bound;
        total.lost += result.lost;
        if (total.first_difference == 0 && result.differences != 0) {
            total.first_difference = result.first_difference;
        }
    }
    std::printf("checked %llu, different results %llu, sums outside [0, 2^30) %llu, no result %llu\n",
                static_cast<unsigned long long>(total.checked),
                static_cast<unsigned long long>(total.differences),
                static_cast<unsigned long long>(total.out_of_bound),
                static_cast<unsigned long long>(total.lost));
    if (total.differences != 0) {
        std::printf("first difference at x = 0x%08X\n", total.first_difference);
    }
    bool passed = total.checked == MANTISSAS && total.differences == 0 && total.out_of_bound == 0 && total.lost == 0;
    std::printf("sweep %s\n", passed ? "passed" : "FAILED");
    return passed ? 0 : 1;
}
