#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>

#if VM_COVERAGE
#include "verilated.h"
#include "verilated_cov.h"
#endif

namespace xcheck {

// COMMAND LINE
struct Options {
  uint64_t seed = 1;
  int frames = 2;
  std::string plant;   // feed the model a deliberately wrong input of this kind
  int line_gap = 15;   // cycles from a line end to the next line's first pixel
};

inline Options parse_options(int argc, char** argv) {
  Options options;
  for (int n = 1; n < argc; ++n) {
    std::string arg = argv[n];
    if (arg == "--plant" && n + 1 < argc) {
      options.plant = argv[++n];
    } else if (arg == "--seed" && n + 1 < argc) {
      options.seed = std::strtoull(argv[++n], nullptr, 0);
    } else if (arg == "--line-gap" && n + 1 < argc) {
      options.line_gap = std::atoi(argv[++n]);
    } else if (arg == "--frames" && n + 1 < argc) {
      options.frames = std::atoi(argv[++n]);
    } else if (arg.rfind("+verilator", 0) == 0) {
      continue;
    } else {
      std::fprintf(stderr, "unknown argument %s\n", arg.c_str());
      std::exit(2);
    }
  }
  return options;
}

// RANDOM STIMULUS
class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  int range(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(engine_); }
  bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(engine_) < p; }
  uint64_t bits64() { return engine_(); }

 private:
  std::mt19937_64 engine_;
};

// RESULT TALLY
// Every compared word is counted, and a run that compared nothing fails.
class Tally {
 public:
  explicit Tally(const char* name) : name_(name) {
    if (const char* shown = std::getenv("XCHECK_SHOW")) shown_ = std::atol(shown);
  }

  void compared(long count = 1) { compared_ += count; }

  void mismatch(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    ++mismatches_;
    if (mismatches_ > shown_) return;
    std::va_list args;
    va_start(args, format);
    std::printf("MISMATCH ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
  }

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    ++errors_;
    if (errors_ > shown_) return;
    std::va_list args;
    va_start(args, format);
    std::printf("ERROR ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
  }

  bool failed() const { return mismatches_ != 0 || errors_ != 0; }

  int finish() const {
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    std::printf("%s: %ld words compared, %ld mismatches, %ld protocol errors\n", name_, compared_, mismatches_,
                errors_);
    if (compared_ == 0) {
      std::printf("FAIL %s: nothing was compared\n", name_);
      return 1;
    }
    if (failed()) {
      std::printf("FAIL %s\n", name_);
      return 1;
    }
    std::printf("PASS %s\n", name_);
    return 0;
  }

 private:
  long shown_ = 12;
  const char* name_;
  long compared_ = 0;
  long mismatches_ = 0;
  long errors_ = 0;
};

inline int sign_extend(uint32_t value, int bits) {
  uint32_t mask = 1u << (bits - 1);
  value &= (1u << bits) - 1;
  return int(value ^ mask) - int(mask);
}

}  // namespace xcheck
