// ============================================================================
// shift_main.cpp  Random-fill shift of the block with toggles recorded
// ============================================================================

#include <cstdint>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>

#include "Vshift.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

constexpr uint64_t kScanHalfPeriodPs = 1000;     // scan_clk at 500 MHz
constexpr uint64_t kShiftPeriodPs    = 8000;     // each phase at 125 MHz
constexpr uint64_t kTestModePs       = 40000;
constexpr uint64_t kScanEnablePs     = 60000;
constexpr int      kScanInputs       = 164;

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vshift> block{new Vshift{context.get(), "trc_top"}};

    // Each match is copied at once, since the next call reuses its buffer
    const std::string saif_arg = context->commandArgsPlusMatch("saif=");
    const std::string cycles_arg = context->commandArgsPlusMatch("shift_cycles=");
    if (saif_arg.empty() || cycles_arg.empty()) {
        VL_PRINTF("FAIL shift activity: +saif=FILE and +shift_cycles=N are required\n");
        return 1;
    }
    const std::string saif_name = saif_arg.substr(6);
    const uint64_t shift_cycles = std::strtoull(cycles_arg.c_str() + 14, nullptr, 10);
    std::mt19937_64 random{1};

    // Tester state: functional clocks parked, resets released, inputs held
    block->clk_core    = 0;
    block->clk_link    = 0;
    block->rst_core_n  = 1;
    block->rst_link_n  = 1;
    block->test_mode   = 0;
    block->scan_en     = 0;
    block->scan_clk    = 0;
    block->cov_tvalid  = 0;
    block->cov_tlast   = 0;
    block->cov_tuser   = 0;
    for (int word = 0; word < 4; word++) block->cov_tdata[word] = 0;
    block->defect_tready = 0;
    block->tap0_tvalid = block->tap1_tvalid = block->tap2_tvalid = block->tap3_tvalid = 0;
    block->tap4_tvalid = block->tap5_tvalid = block->tap6_tvalid = block->tap7_tvalid = 0;
    block->tap0_tdata  = block->tap1_tdata  = block->tap2_tdata  = block->tap3_tdata  = 0;
    block->tap4_tdata  = block->tap5_tdata  = block->tap6_tdata  = block->tap7_tdata  = 0;
    block->tap0_tlast  = block->tap1_tlast  = block->tap2_tlast  = block->tap3_tlast  = 0;
    block->tap4_tlast  = block->tap5_tlast  = block->tap6_tlast  = block->tap7_tlast  = 0;
    block->tap0_tuser  = block->tap1_tuser  = block->tap2_tuser  = block->tap3_tuser  = 0;
    block->tap4_tuser  = block->tap5_tuser  = block->tap6_tuser  = block->tap7_tuser  = 0;
    for (int word = 0; word < (kScanInputs + 31) / 32; word++) block->scan_in[word] = 0;

    VerilatedSaifC trace;
    block->trace(&trace, 99);
    trace.open(saif_name.c_str());

    // Entry into shift, then one random bit on every scan input per phase
    // period, changed on a falling scan_clk edge away from every phase edge
    const uint64_t end_ps = kScanEnablePs + 32 * kScanHalfPeriodPs + shift_cycles * kShiftPeriodPs;
    for (uint64_t time_ps = 0; time_ps <= end_ps; time_ps += kScanHalfPeriodPs) {
        context->time(time_ps);
        block->scan_clk = (time_ps / kScanHalfPeriodPs) % 2 == 0;
        block->test_mode = time_ps >= kTestModePs;
        block->scan_en = time_ps >= kScanEnablePs;
        if (time_ps % kShiftPeriodPs == kScanHalfPeriodPs) {
            for (int word = 0; word < (kScanInputs + 31) / 32; word++) {
                block->scan_in[word] = static_cast<uint32_t>(random());
            }
            block->scan_in[kScanInputs / 32] &= (1u << (kScanInputs % 32)) - 1;
        }
        block->eval();
        trace.dump(time_ps);
    }

    block->final();
    trace.close();
    VL_PRINTF("shift activity: %llu shift cycles, %llu ns\n",
              static_cast<unsigned long long>(shift_cycles), static_cast<unsigned long long>(end_ps / 1000));
    return 0;
}
