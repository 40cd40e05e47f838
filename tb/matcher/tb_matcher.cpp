#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vblock_matcher.h"
#include "matcher_golden.h"
#include "matcher_scenes.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#ifndef IMAGE_ROWS
#define IMAGE_ROWS 64
#endif

namespace {

constexpr int kRows = IMAGE_ROWS;
constexpr int kBlockRows = kRows / 16;
constexpr int kBand = 50;
constexpr int kLine = 820;             // 6.56 us at 125 MHz
constexpr int kBudget = 12100;         // cycles per block row, with the row start
constexpr uint64_t kGarbage = 0xa5c3'5a3c'f00f'0ff0ULL;

struct Request {
    bool enable = false;
    int row = 0, word = 0;
};

struct Vector {
    int bi, bj, dx, dy;
    bool textured;
};

int sign7(int value) { return (value & 0x40) ? value - 128 : value; }

class Harness {
public:
    explicit Harness(unsigned seed) : rng_(seed) {
        dut_ = std::make_unique<Vblock_matcher>(&context_);
        dut_->clk = 0;
        dut_->rst = 1;
        dut_->fe_sf_start = 0;
        dut_->fe_abort = 0;
        dut_->fe_subframe = 0;
        dut_->desc_tex_threshold = 2048;
        dut_->cur_rows = 0;
        dut_->ref_rows = 0;
        for (int i = 0; i < 10; ++i) tick();
        dut_->rst = 0;
        for (int i = 0; i < 10; ++i) tick();
    }

    ~Harness() {
        dut_->final();
#if VM_COVERAGE
        // Each harness has its own context, so each writes its own file.
        static int harnesses = 0;
        const char* base = std::getenv("COVERAGE_FILE");
        context_.coveragep()->write(std::string(base ? base : "coverage") + "_" + std::to_string(harnesses++) + ".dat");
#endif
    }

    // One subframe: returns the vectors seen; block row times go to times_
    void start(const Scene& scene, int subframe, bool sensor_paced) {
        scene_ = &scene;
        sensor_paced_ = sensor_paced;
        released_ = 0;
        vectors_.clear();
        done_cycles_.clear();
        dut_->desc_tex_threshold = unsigned(scene.threshold);
        set_rows();
        dut_->fe_subframe = unsigned(subframe);
        dut_->fe_sf_start = 1;
        start_cycle_ = cycle_;
        tick();
        dut_->fe_sf_start = 0;
    }

    void abort() {
        dut_->fe_abort = 1;
        tick();
        dut_->fe_abort = 0;
        abort_cycle_ = cycle_;
        scene_ = nullptr;
    }

    bool finished() const { return released_ >= kBlockRows && int(vectors_.size()) >= kBlockRows * kBlocksAcross; }

    void tick() {
        // requests of this cycle
        Request cur{dut_->cur_rd_en != 0, dut_->cur_rd_row, dut_->cur_rd_word};
        Request ref{dut_->ref_rd_en != 0, dut_->ref_rd_row, dut_->ref_rd_word};
        check_requests(cur, ref);
        observe_outputs();

        cur_pipe_[cycle_ % 5] = cur;
        ref_pipe_[cycle_ % 5] = ref;
        const Request& cur_old = cur_pipe_[(cycle_ + 1) % 5];   // four cycles ago
        const Request& ref_old = ref_pipe_[(cycle_ + 1) % 5];
        dut_->cur_rd_data = cycle_ >= 4 ? word_of(cur_old, false) : kGarbage;
        dut_->ref_rd_data = cycle_ >= 4 ? word_of(ref_old, true) : kGarbage;

        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
        ++cycle_;
        set_rows();
        dut_->eval();
    }

    uint64_t cycle() const { return cycle_; }
    const std::vector<Vector>& vectors() const { return vectors_; }
    const std::vector<uint64_t>& done_cycles() const { return done_cycles_; }
    uint64_t start_cycle() const { return start_cycle_; }
    int released() const { return released_; }

    int protocol_errors = 0;
    int late_outputs = 0;
    int late_reads = 0;
    int idle_outputs = 0;
    std::vector<std::string> messages;

private:
    void note(const std::string& text) {
        if (messages.size() < 12) messages.push_back(text);
    }

    int rows_arrived() const {
        if (!sensor_paced_) return kRows;
        const int64_t rows = int64_t(cycle_ - start_cycle_) / kLine;
        return int(std::min<int64_t>(rows, kRows));
    }

    int cur_rows_now() const {
        if (!scene_) return 0;
        return std::min({kRows, rows_arrived(), 16 * released_ + 32});
    }

    int ref_rows_now() const {
        if (!scene_) return 0;
        const int limit = released_ == 0 ? kBand : 16 * released_ - 9 + kBand;
        return std::min(kRows, limit);
    }

    void set_rows() {
        dut_->cur_rows = unsigned(cur_rows_now());
        dut_->ref_rows = unsigned(ref_rows_now());
    }

    void check_requests(const Request& cur, const Request& ref) {
        if (!scene_) {
            if ((cur.enable || ref.enable) && cycle_ > abort_cycle_ + 16 && abort_cycle_ != 0) ++late_reads;
            if ((cur.enable || ref.enable) && abort_cycle_ == 0) ++idle_outputs;
            return;
        }
        if (cur.enable) {
            // a sensor row in progress overwrites the row 32 above it
            const bool ok = cur.word < 80 && cur.row >= 16 * released_ && cur.row < cur_rows_now() &&
                            (!sensor_paced_ || cur.row + 32 > rows_arrived());
            if (!ok) {
                ++protocol_errors;
                note("cur read of row " + std::to_string(cur.row) + " word " + std::to_string(cur.word) +
                     " with cur_rows " + std::to_string(cur_rows_now()) + ", " + std::to_string(released_) +
                     " block rows released");
            }
        }
        if (ref.enable) {
            const int low = std::max(0, 16 * released_ - 9);
            const bool ok = ref.word < 80 && ref.row >= low && ref.row < ref_rows_now() &&
                            ref.row >= ref_rows_now() - kBand;
            if (!ok) {
                ++protocol_errors;
                note("ref read of row " + std::to_string(ref.row) + " word " + std::to_string(ref.word) +
                     " with ref_rows " + std::to_string(ref_rows_now()) + ", " + std::to_string(released_) +
                     " block rows released");
            }
        }
    }

    uint64_t word_of(const Request& request, bool reference) {
        if (!request.enable || !scene_ || request.word >= 80 || request.row >= kRows) return rng_() | (uint64_t(rng_()) << 32);
        const Image& image = reference ? scene_->ref : scene_->cur;
        uint64_t value = 0;
        for (int m = 0; m < 8; ++m) value |= uint64_t(image.at(request.row, 8 * request.word + m)) << (8 * m);
        return value;
    }

    void observe_outputs() {
        if (dut_->mv_valid) {
            if (!scene_) {
                if (abort_cycle_ != 0 && cycle_ > abort_cycle_ + 3) ++late_outputs;
                else if (abort_cycle_ == 0) ++idle_outputs;
            } else {
                vectors_.push_back({int(dut_->mv_bi), int(dut_->mv_bj), sign7(dut_->mv_dx), sign7(dut_->mv_dy),
                                    dut_->mv_textured != 0});
            }
        }
        if (dut_->mt_blockrow_done) {
            if (!scene_) {
                if (abort_cycle_ != 0 && cycle_ > abort_cycle_ + 3) ++late_outputs;
                else if (abort_cycle_ == 0) ++idle_outputs;
            } else {
                ++released_;
                done_cycles_.push_back(cycle_);
            }
        }
    }

    VerilatedContext context_;
    std::unique_ptr<Vblock_matcher> dut_;
    std::mt19937 rng_;
    const Scene* scene_ = nullptr;
    bool sensor_paced_ = false;
    int released_ = 0;
    uint64_t cycle_ = 0, start_cycle_ = 0, abort_cycle_ = 0;
    Request cur_pipe_[5], ref_pipe_[5];
    std::vector<Vector> vectors_;
    std::vector<uint64_t> done_cycles_;
};

struct Outcome {
    int mismatches = 0;
    int worst_cycles = 0;
};

// Runs the subframe to its end and compares every block with the reference
Outcome run_and_compare(Harness& harness, const Scene& scene, const std::string& label) {
    Outcome outcome;
    const uint64_t limit = harness.cycle() + uint64_t(kBlockRows) * 40000 + 20000;
    while (!harness.finished() && harness.cycle() < limit) harness.tick();
    for (int i = 0; i < 2000; ++i) harness.tick();

    const auto expected = match_image(scene.cur, scene.ref, scene.threshold);
    const auto& got = harness.vectors();
    if (!harness.finished()) {
        std::printf("  %s: timed out with %d block rows released and %zu vectors\n", label.c_str(),
                    harness.released(), got.size());
        ++outcome.mismatches;
    }
    if (got.size() != expected.size()) {
        std::printf("  %s: %zu vectors, expected %zu\n", label.c_str(), got.size(), expected.size());
        ++outcome.mismatches;
    }
    if (harness.released() != kBlockRows) {
        std::printf("  %s: %d block rows released, expected %d\n", label.c_str(), harness.released(), kBlockRows);
        ++outcome.mismatches;
    }
    int shown = 0;
    for (size_t index = 0; index < std::min(got.size(), expected.size()); ++index) {
        const auto& e = expected[index];
        const auto& g = got[index];
        bool bad = g.bi != e.bi || g.bj != e.bj || g.textured != e.textured;
        if (e.textured) bad = bad || g.dx != e.dx || g.dy != e.dy;
        if (!bad) continue;
        ++outcome.mismatches;
        if (++shown <= 8)
            std::printf("  %s: block (%d, %d) got (%d, %d) textured %d at (%d, %d), expected (%d, %d) textured %d "
                        "[integer (%d, %d), SAD %d, texture %d]\n",
                        label.c_str(), e.bi, e.bj, g.dx, g.dy, int(g.textured), g.bi, g.bj, e.dx, e.dy,
                        int(e.textured), e.integer_dx, e.integer_dy, e.sad, e.texture);
    }
    if (outcome.mismatches > shown && shown >= 8) std::printf("  %s: %d mismatches in all\n", label.c_str(), outcome.mismatches);

    const auto& done = harness.done_cycles();
    uint64_t previous = harness.start_cycle();
    for (auto when : done) {
        outcome.worst_cycles = std::max(outcome.worst_cycles, int(when - previous));
        previous = when;
    }
    return outcome;
}

bool report_protocol(const Harness& harness, const std::string& label) {
    for (const auto& message : harness.messages) std::printf("  %s: %s\n", label.c_str(), message.c_str());
    if (harness.protocol_errors) std::printf("  %s: %d reads outside the rows held\n", label.c_str(), harness.protocol_errors);
    if (harness.late_outputs) std::printf("  %s: %d results or releases after fe_abort\n", label.c_str(), harness.late_outputs);
    if (harness.late_reads) std::printf("  %s: %d reads more than 16 cycles after fe_abort\n", label.c_str(), harness.late_reads);
    if (harness.idle_outputs) std::printf("  %s: %d reads or results without a subframe\n", label.c_str(), harness.idle_outputs);
    return harness.protocol_errors == 0 && harness.late_outputs == 0 && harness.late_reads == 0 && harness.idle_outputs == 0;
}

bool run_case(const std::string& name) {
    Harness harness(7);

    if (name.rfind("scene_", 0) == 0 || name == "sensor_paced") {
        const std::string scene_name = name == "sensor_paced" ? "random_shifts" : name.substr(6);
        const Scene scene = make_scene(scene_name, kRows, 21);
        harness.start(scene, 3, name == "sensor_paced");
        const Outcome outcome = run_and_compare(harness, scene, name);
        const bool clean = report_protocol(harness, name);
        std::printf("  %s: worst block row %d cycles (budget %d)\n", name.c_str(), outcome.worst_cycles, kBudget);
        const bool in_budget = name == "sensor_paced" || outcome.worst_cycles <= kBudget;
        if (!in_budget) std::printf("  %s: block row over the budget\n", name.c_str());
        return outcome.mismatches == 0 && clean && in_budget;
    }

    if (name == "abort") {
        // Abort halfway through block row 1, then match a fresh subframe
        const Scene first = make_scene("random_shifts", kRows, 31);
        const Scene second = make_scene("quarter_shifts", kRows, 32);
        harness.start(first, 2, false);
        while (harness.released() < 1 && harness.cycle() < 100000) harness.tick();
        for (int i = 0; i < 6000; ++i) harness.tick();
        harness.abort();
        for (int i = 0; i < 3000; ++i) harness.tick();
        harness.start(second, 4, false);
        const Outcome outcome = run_and_compare(harness, second, name);
        const bool clean = report_protocol(harness, name);
        return outcome.mismatches == 0 && clean;
    }

    if (name == "back_to_back") {
        const Scene first = make_scene("quarter_shifts", kRows, 41);
        const Scene second = make_scene("borders", kRows, 42);
        harness.start(first, 5, false);
        const Outcome one = run_and_compare(harness, first, name + " first");
        harness.start(second, 6, false);
        const Outcome two = run_and_compare(harness, second, name + " second");
        const bool clean = report_protocol(harness, name);
        return one.mismatches == 0 && two.mismatches == 0 && clean;
    }

    if (name == "subframe0") {
        // Subframe 0 is not matched: no reads, results or releases
        const Scene scene = make_scene("random_shifts", kRows, 51);
        harness.start(scene, 0, false);
        for (int i = 0; i < 30000; ++i) harness.tick();
        const bool quiet = harness.vectors().empty() && harness.released() == 0;
        if (!quiet)
            std::printf("  %s: %zu results and %d releases in subframe 0\n", name.c_str(), harness.vectors().size(),
                        harness.released());
        return quiet && harness.protocol_errors == 0;
    }

    std::printf("  unknown case %s\n", name.c_str());
    return false;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<std::string> cases;
    for (int i = 1; i < argc; ++i)
        if (argv[i][0] != '+') cases.push_back(argv[i]);
    if (cases.empty()) {
        for (const auto& scene : scene_names()) cases.push_back("scene_" + scene);
        for (const char* other : {"sensor_paced", "abort", "back_to_back", "subframe0"}) cases.push_back(other);
    }
    int passed = 0, failed = 0;
    for (const auto& name : cases) {
        const bool ok = run_case(name);
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
