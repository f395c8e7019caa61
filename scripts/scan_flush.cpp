// Scan flush harness

#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "Vpsch.h"
#include "verilated.h"

namespace {

const int kChains = 8;

// Build the stream for one chain: zeros, a marker of three ones, then 0011
std::vector<int> make_stream(int marker_at, int pattern_repeats) {
    std::vector<int> stream(marker_at, 0);
    stream.insert(stream.end(), {1, 1, 1, 0});
    for (int repeat = 0; repeat < pattern_repeats; ++repeat) {
        stream.insert(stream.end(), {0, 0, 1, 1});
    }
    return stream;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::vector<int> expected;
    for (int index = 1; index < argc && argv[index][0] != '+'; ++index) {
        expected.push_back(std::atoi(argv[index]));
    }
    if (static_cast<int>(expected.size()) != kChains) {
        std::fprintf(stderr, "usage: %s LENGTH0 ... LENGTH7\n", argv[0]);
        return 2;
    }

    const int marker_at = 8;
    const std::vector<int> stream = make_stream(marker_at, 16);
    int longest = 0;
    for (int length : expected) {
        longest = std::max(longest, length);
    }
    const int cycles = 2 * longest + static_cast<int>(stream.size());

    // Hold shift mode: scan_en high, resets inactive, functional inputs low
    Vpsch top;
    top.scan_en = 1;
    top.core_rst_n = 1;
    top.ctrl_rst_n = 1;
    top.core_clk = 0;
    top.ctrl_clk = 0;
    top.eval();

    std::vector<std::vector<int>> observed(kChains);
    for (int cycle = 0; cycle < cycles; ++cycle) {
        // Drive scan_in and sample scan_out while both clocks are low
        int scan_in = 0;
        for (int chain = 0; chain < kChains; ++chain) {
            int bit = cycle < static_cast<int>(stream.size()) ? stream[cycle] : 0;
            scan_in |= bit << chain;
            observed[chain].push_back((top.scan_out >> chain) & 1);
        }
        top.scan_in = scan_in;
        top.eval();

        // Raise both clocks together, as in shift mode
        top.core_clk = 1;
        top.ctrl_clk = 1;
        top.eval();
        top.core_clk = 0;
        top.ctrl_clk = 0;
        top.eval();
    }

    // Check each chain: the marker and every bit after it, delayed by the length
    int failures = 0;
    for (int chain = 0; chain < kChains; ++chain) {
        int length = expected[chain];
        int measured = -1;
        const std::vector<int>& seen = observed[chain];
        for (int cycle = 0; cycle + 2 < cycles; ++cycle) {
            if (seen[cycle] && seen[cycle + 1] && seen[cycle + 2]) {
                measured = cycle - marker_at;
                break;
            }
        }
        int mismatches = 0;
        int first_mismatch = -1;
        for (int position = 0; position < static_cast<int>(stream.size()); ++position) {
            if (seen[position + length] != stream[position]) {
                if (first_mismatch < 0) {
                    first_mismatch = position + length;
                }
                ++mismatches;
            }
        }
        bool pass = measured == length && mismatches == 0;
        std::printf("chain %d: expected %d, marker after %d cycles, %d of %zu bits wrong%s -> %s\n",
                    chain, length, measured, mismatches, stream.size(),
                    first_mismatch >= 0 ? (" (first at cycle " + std::to_string(first_mismatch) + ")").c_str() : "",
                    pass ? "PASS" : "FAIL");
        if (!pass) {
            ++failures;
        }
    }
    std::printf("%d cycles shifted, %d of %d chains failed\n", cycles, failures, kChains);
    top.final();
    return failures == 0 ? 0 : 1;
}
