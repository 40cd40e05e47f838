// Unit tests of the datapath model stages.
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "tof_model.h"

using namespace tof;

namespace {

int passed = 0, failed = 0;
std::string plant;  // deliberately wrong input, to show a check can fail

void check(bool ok, const std::string& name) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
  }
}

bool planted(const char* name) { return plant == name; }

unsigned long long rng_state = 12345;
unsigned next_random() {
  rng_state = rng_state * 6364136223846793005ull + 1442695040888963407ull;
  return unsigned(rng_state >> 33);
}

uint32_t packet_crc(const Packet& packet) {
  size_t n = packet.size();
  return uint32_t(packet[n - 4]) | uint32_t(packet[n - 3]) << 8 | uint32_t(packet[n - 2]) << 16 |
         uint32_t(packet[n - 1]) << 24;
}

int get16(const Packet& packet, size_t offset) { return packet[offset] | packet[offset + 1] << 8; }

// CRC
void test_crc() {
  const char* text = "123456789";
  uint16_t dect = 0;
  for (int i = 0; i < 9; ++i) dect = crc12_update(dect, uint8_t(text[i]), 8);
  check(dect == (planted("crc") ? 0xF5A : 0xF5B), "crc12 engine, CRC-12/DECT check value 0xF5B");

  uint16_t words[kPayloadWords];
  for (auto& w : words) w = uint16_t(next_random() % 0xFFF);
  uint16_t crc = crc12_words(words, kPayloadWords);
  uint16_t residue = 0xFFF;
  for (auto w : words) residue = crc12_update(residue, w, 12);
  residue = crc12_update(residue, crc, 12);
  check(residue == 0, "crc12 residue of payload and its CRC is zero");

  uint16_t flipped = words[17] ^ 0x040;
  std::swap(words[17], flipped);
  check(crc12_words(words, kPayloadWords) != crc, "crc12 sees a single-bit error");

  check(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "crc32 check value 0xCBF43926");
  check(crc32(nullptr, 0) == 0, "crc32 of no bytes");
}

// SECDED
void test_secded() {
  for (int width : {12, 16, 24, 32, 64}) {
    int check_bits = secded_check_bits(width);
    bool singles = true, doubles = true, clean = true;
    check(secded_check(0, width) == 0, "secded zero data has zero check, width " + std::to_string(width));
    for (int trial = 0; trial < 20; ++trial) {
      uint64_t data = (uint64_t(next_random()) << 32 | next_random());
      if (width < 64) data &= (uint64_t(1) << width) - 1;
      uint32_t check_value = secded_check(data, width);
      SecdedResult ok = secded_decode(data, check_value, width);
      clean &= ok.data == data && !ok.single && !ok.double_error;
      int total = width + check_bits;
      for (int a = 0; a < total; ++a) {
        uint64_t d = data;
        uint32_t c = check_value;
        if (a < width) d ^= uint64_t(1) << a; else c ^= 1u << (a - width);
        SecdedResult one = secded_decode(planted("secded") ? d ^ 1 ^ (uint64_t(1) << (width - 1)) : d, c, width);
        singles &= one.single && !one.double_error && one.data == data;
        for (int b = a + 1; b < total; ++b) {
          uint64_t d2 = d;
          uint32_t c2 = c;
          if (b < width) d2 ^= uint64_t(1) << b; else c2 ^= 1u << (b - width);
          SecdedResult two = secded_decode(d2, c2, width);
          doubles &= two.double_error && !two.single;
        }
      }
    }
    std::string w = std::to_string(width);
    check(clean, "secded clean words decode clean, width " + w);
    check(singles, "secded every single error corrected, width " + w);
    check(doubles, "secded every double error detected, width " + w);
  }
}

// PACKETS
void test_packets() {
  Registers regs;
  Packet header = header_packet(0x1234, 64, regs, 0xABC);
  check(header.size() == 20, "header packet is 20 bytes");
  check(header[0] == 0x01 && get16(header, 1) == 0x1234 && get16(header, 3) == 640 && get16(header, 5) == 64 &&
            get16(header, 7) == 14990 && get16(header, 9) == 19986 && header[11] == 0xBC,
        "header fields at their offsets");
  check(header[12] == 0 && header[13] == 0 && header[14] == 0 && header[15] == 0, "header reserved bytes zero");
  check(packet_crc(header) == crc32(header.data(), 16), "header CRC-32 little-endian over bytes 0 to 15");

  std::vector<int> range(kWidth), confidence(kWidth);
  for (int x = 0; x < kWidth; ++x) {
    range[x] = (x * 97 + 5) & 0xFFFF;
    confidence[x] = x & 0xFF;
  }
  Packet line = line_packet(63, range, confidence, 0x5);
  bool pixels = true;
  const int first = planted("layout") ? 4 : 3;
  for (int x = 0; x < kWidth; ++x)
    pixels &= get16(line, first + 3 * x) == range[x] && line[first + 2 + 3 * x] == confidence[x];
  check(line.size() == 3 * kWidth + 8 && line.size() == 1928, "line packet is 3W + 8 bytes");
  check(line[0] == 0x02 && get16(line, 1) == 63, "line type and row");
  check(pixels, "line pixel x at 3 + 3x, range then confidence");
  check(line[3 + 3 * kWidth] == 0x5, "line status after the pixels");
  check(packet_crc(line) == crc32(line.data(), line.size() - 4), "line CRC-32");

  TrailerFields fields{7, 0x9, 64, 2, 70000, 3};
  Packet trailer = trailer_packet(fields);
  check(trailer.size() == 20 && trailer[0] == 0x03 && get16(trailer, 1) == 7 && trailer[3] == 0x9 &&
            get16(trailer, 4) == 64 && get16(trailer, 6) == 2 && get16(trailer, 8) == 65535 &&
            get16(trailer, 10) == 3,
        "trailer fields, counts saturate at 65535");
  check(packet_crc(trailer) == crc32(trailer.data(), 16), "trailer CRC-32");
  check(header.size() % 2 == 0 && line.size() % 2 == 0 && trailer.size() % 2 == 0, "every packet has even length");
}

// LANES
LaneStream line_stream(uint16_t code, const std::vector<int>& a, const std::vector<int>& b, int corrupt_lane) {
  auto payload = pack_line(a, b);
  LaneStream stream;
  LaneRecord idle;
  idle.idle = true;
  idle.count = 40;
  stream.push_back(idle);
  LaneRecord record;
  record.words.fill(kSync0);
  stream.push_back(record);
  record.words.fill(kSync1);
  stream.push_back(record);
  record.words.fill(code);
  stream.push_back(record);
  std::array<uint16_t, kLanes> crcs;
  for (int lane = 0; lane < kLanes; ++lane) crcs[lane] = crc12_words(payload[lane].data(), kPayloadWords);
  if (corrupt_lane >= 0) payload[corrupt_lane][9] ^= 0x100;
  for (int n = 0; n < kPayloadWords; ++n) {
    for (int lane = 0; lane < kLanes; ++lane) record.words[lane] = payload[lane][n];
    stream.push_back(record);
  }
  record.words = crcs;
  stream.push_back(record);
  stream.push_back(idle);
  return stream;
}

void test_lanes() {
  std::vector<int> a(kWidth), b(kWidth);
  for (int x = 0; x < kWidth; ++x) {
    a[x] = int(next_random() % 4095);
    b[x] = int(next_random() % 4095);
  }
  auto payload = pack_line(a, b);
  check(payload[2][3] == a[14] && payload[6][3] == b[14], "lane l carries tap A of pixel 4g + l, lane l + 4 tap B");

  std::vector<SensorLine> lines = decode_lanes(line_stream(uint16_t(0xA00 | 17), a, b, -1));
  check(lines.size() == 1 && lines[0].kind == LineKind::Image && lines[0].code_row == 17 && !lines[0].crc_error &&
            !lines[0].code_error && lines[0].tap_a == a && lines[0].tap_b == b,
        "image line decodes to its row and taps");

  lines = decode_lanes(line_stream(uint16_t(0xA00 | 17), a, b, planted("lanes") ? -1 : 6));
  check(lines.size() == 1 && lines[0].crc_error, "corrupt lane gives a CRC error");

  lines = decode_lanes(line_stream(uint16_t(0xC00 | 17), a, b, -1));
  check(lines.size() == 1 && lines[0].kind == LineKind::Unknown && lines[0].code_error, "unknown type is an error");

  std::vector<int> header_a(kWidth, 0), header_b(kWidth, 0);
  for (int lane = 0; lane < 4; ++lane) {
    header_a[lane] = 5;         // word 0, subframe
    header_a[4 + lane] = 0x7A3;  // word 1, frame counter
    header_b[lane] = 5;
    header_b[4 + lane] = 0x7A3;
  }
  lines = decode_lanes(line_stream(0x800, header_a, header_b, -1));
  check(lines.size() == 1 && lines[0].kind == LineKind::Header && lines[0].subframe == 5 &&
            lines[0].frame_counter == 0x7A3 && !lines[0].crc_error,
        "header line gives subframe index and frame counter");

  header_a[100] = 1;
  lines = decode_lanes(line_stream(0x800, header_a, header_b, -1));
  check(lines.size() == 1 && lines[0].header_value_error && !lines[0].crc_error, "nonzero header word is an error");

  LaneStream odd_lane = line_stream(uint16_t(0xA00 | 17), a, b, -1);
  odd_lane[3].words[5] = 0xA00 | 18;
  lines = decode_lanes(odd_lane);
  check(lines.size() == 1 && lines[0].code_row == 17 && lines[0].code_error, "majority code outvotes one lane");
}

// TAP CORRECTION
void test_tap_correction() {
  check(tap_correct(1234, 0, 0, 4094) == 1234, "zero tables are the identity");
  check(tap_correct(4094, 0, 0, 4094) == kSaturated && tap_correct(4093, 0, 0, 4094) == 4093,
        "raw at sat_level is saturated");
  check(tap_correct(100, planted("tap") ? 9 : 10, -1024, 4094) == 45, "rounding (90 * 1024 + 1024) >> 11 = 45");
  check(tap_correct(5, 10, 0, 4094) == 0, "negative result clamps to 0");
  check(tap_correct(4000, 0, 2047, 4094) == 4094, "large result clamps to 4094");
  check(tap_correct(3, 0, -2048, 4094) == 0, "gain 0");
  check(intensity(4095, 4095, 5) == 255 && intensity(100, 60, 5) == 5 && intensity(100, 60, 0) == 160,
        "intensity shift and saturation");
}

// MATCHER
Plane texture_plane(int height, unsigned seed) {
  rng_state = seed;
  Plane plane(kWidth, height);
  for (auto& p : plane.pixels) p = int(next_random() % 200);
  return plane;
}

Plane shifted(const Plane& ref, int sx, int sy) {
  // scene moved by (sx, sy): cur(x) = ref(x - s)
  Plane cur(ref.width, ref.height);
  for (int y = 0; y < ref.height; ++y)
    for (int x = 0; x < ref.width; ++x) cur.at(y, x) = ref.clamped(y - sy, x - sx);
  return cur;
}

void test_matcher() {
  // flat images, every candidate ties at SAD 0
  Plane flat(kWidth, 48, 40);
  MatchResult result = match_block(flat, flat, 5, 1, 2048);
  check(result.dx == 0 && result.dy == 0 && !result.textured && result.texture == 0,
        "flat block ties to zero motion and is untextured");

  // period-2 columns, SAD 0 at every odd dx and every dy
  Plane ref(kWidth, 48);
  for (int y = 0; y < 48; ++y)
    for (int x = 0; x < kWidth; ++x) ref.at(y, x) = (x & 1) ? 200 : 20;
  Plane cur = shifted(ref, 1, 0);
  result = match_block(cur, ref, 10, 1, 2048);
  check(result.d0x == (planted("tie") ? 1 : -1) && result.d0y == 0 && result.dx == -4 && result.dy == 0,
        "tie rule picks d0 = (-1, 0) from (-1, 0) and (1, 0)");

  // translation of known sign, v = -d follows the motion
  Plane texture = texture_plane(64, 77);
  for (int sx : {-3, 2}) {
    for (int sy : {-2, 4}) {
      Plane moved = shifted(texture, planted("sign") ? -sx : sx, sy);
      MatchResult m = match_block(moved, texture, 12, 1, 2048);
      check(-m.dx == 4 * sx && -m.dy == 4 * sy && m.textured,
            "v = -d equals the motion (" + std::to_string(sx) + ", " + std::to_string(sy) + ")");
    }
  }

  // quarter-pixel shift built with the same interpolation
  Plane smooth(kWidth, 64);
  for (int y = 0; y < 64; ++y)
    for (int x = 0; x < kWidth; ++x)
      smooth.at(y, x) = int(100 + 60 * std::sin(x * 0.45) * std::cos(y * 0.3) + 30 * std::sin(y * 0.7 + x * 0.2));
  Plane quarter(kWidth, 64);
  for (int y = 0; y < 64; ++y)
    for (int x = 0; x < kWidth; ++x) quarter.at(y, x) = sample_quarter(smooth, y, x, 1, -3);
  MatchResult q = match_block(quarter, smooth, 20, 1, 0);
  check(q.dx == -3 && q.dy == 1, "refinement finds the quarter-pixel offset (-3, 1)");

  // edge replication at the image border
  Plane right = shifted(texture, 5, 0);
  MatchResult edge = match_block(right, texture, 0, 0, 0);
  check(edge.dx == -20 && edge.dy == 0 && edge.sad == 0, "border block matches with edge replication");

  // texture sum by hand
  Plane ramp(kWidth, 32);
  for (int y = 0; y < 32; ++y)
    for (int x = 0; x < kWidth; ++x) ramp.at(y, x) = 3 * x + 5 * y;
  check(block_texture(ramp, 2, 0) == 16 * 15 * 3 + 15 * 16 * 5, "texture T of a ramp");
}

// MEDIAN
void test_median() {
  VectorField raw;
  raw.rows = 3;
  raw.vectors.assign(size_t(3) * kBlockColumns, Vector{});
  auto set = [&](int bj, int bi, int vx, int vy, bool valid) { raw.at(bj, bi) = Vector{vx, vy, valid, false}; };
  // background blocks carry an arbitrary vector but are invalid
  for (int bj = 0; bj < 3; ++bj)
    for (int bi = 0; bi < kBlockColumns; ++bi) set(bj, bi, -32, -32, false);
  set(1, 5, 8, 0, true);
  set(1, 6, 8, 1, true);
  set(2, 5, 7, 0, true);
  set(0, 4, 30, 30, true);
  Vector out = median_block(raw, 5, 1);
  check(out.vx == 8 && out.vy == 0 && !out.novec, "median takes valid vectors only");

  out = median_block(raw, 20, 1);
  check(out.vx == 0 && out.vy == 0 && out.novec, "no valid neighbour gives zero and no-vector");

  VectorField tie = raw;
  for (auto& v : tie.vectors) v = Vector{0, 0, false, false};
  tie.at(0, 9) = Vector{4, 0, true, false};  // n = 0 for block (10, 1)
  tie.at(2, 11) = Vector{-4, 0, true, false};  // n = 8
  out = median_block(tie, 10, 1);
  check(out.vx == (planted("median") ? -4 : 4), "equal cost goes to the lowest n");

  VectorField corner = raw;
  for (auto& v : corner.vectors) v = Vector{0, 0, false, false};
  corner.at(0, 0) = Vector{2, 2, true, false};
  corner.at(1, 1) = Vector{2, 3, true, false};
  corner.at(0, 1) = Vector{2, 2, true, false};
  corner.at(1, 0) = Vector{9, 9, true, false};
  out = median_block(corner, 0, 0);
  check(out.vx == 2 && out.vy == 2, "corner block uses the neighbours that exist");
}

// WARP
void test_warp() {
  const int rows = 32;
  CorrectedSubframe taps{Plane(kWidth, rows), Plane(kWidth, rows), Plane(kWidth, rows)};
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      taps.tap_a.at(y, x) = 1000 + 2 * x + y;
      taps.tap_b.at(y, x) = 500 + x;
    }
  }
  std::vector<uint8_t> row_error(rows, 0);
  DelayBuffer buffer = fill_delay_buffer(taps);
  ErrorCounts counts;
  bool line_error = false, double_error = false;
  Vector zero{0, 0, true, false};

  uint16_t word = warp_pixel(buffer, row_error, zero, 10, 100, &line_error, &counts, &double_error);
  check(word == uint16_t((1000 + 200 + 10) - (500 + 100)), "zero vector reads t[y][x] exactly");

  Vector left{planted("warp") ? 36 : -36, -36, true, false};
  word = warp_pixel(buffer, row_error, left, 3, 2, &line_error, &counts, &double_error);
  check(word == uint16_t(1000 - 500), "vector past the corner clamps to pixel (0, 0)");

  Vector right{35, 35, true, false};
  word = warp_pixel(buffer, row_error, right, rows - 1, kWidth - 1, &line_error, &counts, &double_error);
  check(word == uint16_t((1000 + 2 * 639 + 31) - (500 + 639)), "vector past the far corner clamps");

  Vector half{2, 0, true, true};
  word = warp_pixel(buffer, row_error, half, 5, 50, &line_error, &counts, &double_error);
  int expect_a = (8 * 1105 + 8 * 1107 + 8) >> 4;
  int expect_b = (8 * 550 + 8 * 551 + 8) >> 4;
  check(word == uint16_t(((expect_a - expect_b) & 0x1FFF) | 0x2000), "half-pixel weights and no-vector bit 13");

  // negative difference in two's complement
  CorrectedSubframe swapped{taps.tap_b, taps.tap_a, taps.intensity};
  DelayBuffer swapped_buffer = fill_delay_buffer(swapped);
  word = warp_pixel(swapped_buffer, row_error, zero, 10, 100, &line_error, &counts, &double_error);
  check(word == uint16_t((-(1000 + 200 + 10 - 600)) & 0x1FFF), "negative difference in 13 bits");

  // saturated neighbour with zero weight
  CorrectedSubframe bright = taps;
  bright.tap_b.at(11, 100) = kSaturated;
  DelayBuffer bright_buffer = fill_delay_buffer(bright);
  word = warp_pixel(bright_buffer, row_error, zero, 10, 100, &line_error, &counts, &double_error);
  check(word == kDiffSaturated, "any saturated word read gives 0x8001");

  // line error in row Y1
  std::vector<uint8_t> errors = row_error;
  errors[11] = 1;
  word = warp_pixel(bright_buffer, errors, zero, 10, 100, &line_error, &counts, &double_error);
  check(word == kDiffLineError && line_error, "line error in row Y1 gives 0x8002 ahead of saturation");

  // double error in one word read
  DelayBuffer broken = buffer;
  broken.code_a.at(10, 101) ^= 0x3;
  ErrorCounts broken_counts;
  word = warp_pixel(broken, row_error, zero, 10, 100, &line_error, &broken_counts, &double_error);
  check(word == kDiffInvalid && double_error && broken_counts.double_error == 1, "double error gives 0x8000");

  ErrorCounts segment;
  warp_segment_counts(broken, zero, 10, 6, &segment);
  check(segment.double_error == 1 && segment.single == 0, "segment reads count the broken word once");
  ErrorCounts folded;
  DelayBuffer bottom = buffer;
  bottom.code_a.at(rows - 1, 0) ^= 0x3;
  warp_segment_counts(bottom, Vector{-12, 8, true, false}, rows - 1, 0, &folded);
  check(folded.double_error == 4, "clamped columns count again, folded rows once");

  DelayBuffer single = buffer;
  single.code_b.at(10, 100) ^= 0x1;
  ErrorCounts single_counts;
  word = warp_pixel(single, row_error, zero, 10, 100, &line_error, &single_counts, &double_error);
  check(word == uint16_t(610) && single_counts.single == 1 && !double_error, "single error corrected and counted");
}

// PHASE UNIT
void test_cordic() {
  // Truncating y >> i costs up to one LSB a step, about 2.4 / |I, Q| rad over 16 steps.
  for (int magnitude : {300, 1000, 4000, 8000}) {
    double worst = 0, worst_amp = 0;
    for (int degree = 0; degree < 360; ++degree) {
      double a = degree * M_PI / 180 + 0.0123;
      int i = int(std::lround(magnitude * std::cos(a))), q = int(std::lround(magnitude * std::sin(a)));
      int phase, amplitude;
      cordic(i, planted("cordic") ? -q : q, &phase, &amplitude);
      double want = std::atan2(double(q), double(i));
      if (want < 0) want += 2 * M_PI;
      double got = phase * 2 * M_PI / 65536;
      worst = std::max(worst, std::fabs(std::remainder(got - want, 2 * M_PI)));
      double scaled = std::hypot(i, q) * 1.6467602581;
      worst_amp = std::max(worst_amp, std::fabs(amplitude - scaled) / scaled);
    }
    double bound = 2.5 / magnitude + 2e-4;
    std::printf("cordic: |I, Q| = %d, worst phase error %.6f rad (bound %.6f), worst amplitude error %.4f\n",
                magnitude, worst, bound, worst_amp);
    check(worst < bound, "cordic phase against atan2, |I, Q| = " + std::to_string(magnitude));
    check(worst_amp < 0.005, "cordic amplitude within 0.5 % of gain times magnitude, " + std::to_string(magnitude));
  }

  int phase, amplitude;
  cordic(0, 0, &phase, &amplitude);
  check(amplitude == 0, "cordic of zero has zero amplitude");
  cordic(-5000, 0, &phase, &amplitude);
  check(std::abs(phase - 32768) <= 1, "cordic of a negative real axis is half a turn");
}

void test_wiggle() {
  check(wiggle_correct(12345, 0, 0) == 12345, "zero table is the identity");
  // n = 0x30, f = 0x80 halfway: c = 100 + ((300 - 100) * 128 + 128) >> 8 = 200
  check(wiggle_correct(0x3080, 100, planted("wiggle") ? 301 : 300) == 0x3080 - 200, "linear interpolation halfway");
  check(wiggle_correct(0x0010, 40, 40) == ((0x10 - 40) & 0xFFFF), "correction wraps modulo 2^16");
  check(wiggle_correct(0x30FF, -100, 100) == ((0x30FF - (-100 + ((200 * 255 + 128) >> 8))) & 0xFFFF),
        "interpolation near the next entry");
}

void test_unwrap() {
  Registers regs;
  if (planted("unwrap")) regs.n2 = 2;
  int worst = 0;
  for (int truth = 0; truth < 4 * 14990 && truth < 3 * 19986; truth += 37) {
    int r1 = truth % regs.ur1, r2 = truth % regs.ur2;
    Unwrapped u = unwrap(r1, r2, regs);
    worst = std::max(worst, std::abs(u.range1 - truth) + std::abs(u.range2 - truth));
  }
  check(worst == 0, "unwrapping recovers every range below both wrap limits");

  Unwrapped noisy = unwrap((40000 + 6) % regs.ur1, (40000 - 6) % regs.ur2, regs);
  check(noisy.range1 == 40006 && noisy.range2 == 39994 && noisy.residual == 12, "unwrapping with a residual");

  Registers tie = regs;
  tie.ur1 = 10;
  tie.ur2 = 10;
  Unwrapped first = unwrap(3, 3, tie);
  check(first.range1 == 3 && first.range2 == 3, "tie goes to the first pair in loop order");

  Registers none = regs;
  none.n1 = 0;
  none.n2 = 0;
  Unwrapped single = unwrap(100, 900, none);
  check(single.range1 == 100 && single.range2 == 900 && single.residual == 800, "wrap count 0 searches one wrap");
}

void test_phase_pixel() {
  Registers regs;
  WiggleTables tables;
  for (int bank = 0; bank < 2; ++bank)
    for (int f = 0; f < 2; ++f)
      for (int n = 0; n < 256; ++n) tables.set(bank, f, n, 0);
  ErrorCounts counts;

  // true range 12.0 m in 0.5 mm units
  const double truth = 24000;
  std::array<uint16_t, 8> words;
  const int ur[2] = {regs.ur1, regs.ur2};
  for (int k = 0; k < 8; ++k) {
    double phase = 2 * M_PI * truth / ur[k / 4] - (k % 4) * M_PI / 2;
    words[k] = uint16_t(int(std::lround(1500 * std::cos(phase))) & 0x1FFF);
  }
  PhaseOutput out = phase_pixel(words, tables, regs, &counts);
  check(std::abs(out.range - truth) <= 3 && out.confidence > 200, "phase unit gives 12 m from clean words");

  std::array<uint16_t, 8> novec = words;
  novec[3] |= planted("phase") ? 0x4000 : 0x2000;
  PhaseOutput halved = phase_pixel(novec, tables, regs, &counts);
  check(halved.range == out.range && halved.confidence == out.confidence / 2, "no-vector flag halves confidence");

  std::array<uint16_t, 8> bad = words;
  bad[6] = kDiffSaturated;
  PhaseOutput saturated = phase_pixel(bad, tables, regs, &counts);
  bad[2] = kDiffInvalid;
  PhaseOutput invalid = phase_pixel(bad, tables, regs, &counts);
  check(saturated.saturated && saturated.range == 0 && saturated.confidence == 0, "saturated pixel gives 0 and 0");
  check(invalid.invalid && invalid.range == 0 && invalid.confidence == 0, "invalid pixel gives 0 and 0");

  WiggleTables broken = tables;
  int n = out.phase1 >> 8;
  broken.code[0][0][n] ^= 0x6;
  ErrorCounts broken_counts;
  PhaseOutput table_error = phase_pixel(words, broken, regs, &broken_counts);
  check(table_error.invalid && table_error.double_error && broken_counts.double_error == 1,
        "wiggling-table double error makes the pixel invalid");
}

// WHOLE PIPELINE ON A SMALL STREAM
void push_line(LaneStream* stream, uint16_t code, const std::vector<int>& a, const std::vector<int>& b) {
  LaneStream line = line_stream(code, a, b, -1);
  stream->insert(stream->end(), line.begin(), line.end());
}

void test_pipeline() {
  const int rows = 32;
  LaneStream stream;
  std::vector<int> header(kWidth, 0), a(kWidth), b(kWidth);
  for (int frame = 0; frame < 2; ++frame) {
    for (int k = 0; k < 8; ++k) {
      for (int lane = 0; lane < 4; ++lane) {
        header[lane] = k;
        header[4 + lane] = 0x10 + frame;
      }
      push_line(&stream, 0x800, header, header);
      for (int y = 0; y < rows; ++y) {
        for (int x = 0; x < kWidth; ++x) {
          a[x] = 1200 + ((x / 8 + y / 8) % 2) * 300 + (k % 2) * 40;
          b[x] = 900 + (k / 2 % 2) * 60;
        }
        // frame 1, subframe 2, row 9 has a CRC error on lane 3
        uint16_t code = uint16_t(0xA00 | y);
        LaneStream line = line_stream(code, a, b, frame == 1 && k == 2 && y == 9 ? 3 : -1);
        stream.insert(stream.end(), line.begin(), line.end());
      }
    }
  }

  PipelineOptions options;
  options.rows = rows;
  options.keep_debug = true;
  Fault fault;
  fault.memory = FaultMemory::Sdram;
  fault.frame = 0;
  fault.subframe = 5;
  fault.row = 20;
  fault.col = 130;
  if (!planted("pipeline")) options.faults.push_back(fault);
  PipelineResult result = run_pipeline(stream, options);
  check(result.packets.size() == size_t(2 * (rows + 2)) && result.aborted == 0, "two frames of packets");

  bool crcs = true;
  for (const Packet& p : result.packets) crcs &= packet_crc(p) == crc32(p.data(), p.size() - 4);
  check(crcs, "every packet carries a good CRC-32");

  const Packet& header0 = result.packets[0];
  const Packet& header1 = result.packets[rows + 2];
  check(get16(header0, 1) == 0 && get16(header1, 1) == 1 && header0[11] == 0x10 && header1[11] == 0x11,
        "frame numbers and sensor frame counters");

  const Packet& trailer0 = result.packets[rows + 1];
  const Packet& trailer1 = result.packets[2 * rows + 3];
  check(trailer0[3] == 0x8 && get16(trailer0, 10) == 1 && get16(trailer0, 6) == 0,
        "SDRAM double error: frame invalid, bit 3, one count");
  check(result.packets[1 + 20][3 + 3 * kWidth] == 0x4 && result.packets[1 + 19][3 + 3 * kWidth] == 0x1,
        "SDRAM double error marks its line only");
  const Packet& hit = result.packets[1 + 20];
  check(get16(hit, 3 + 3 * 128) == 0 && hit[5 + 3 * 128] == 0 && get16(hit, 3 + 3 * 127) != 0,
        "SDRAM double error invalidates the four pixels of its word");
  check(trailer1[3] == 0x4 && get16(trailer1, 6) == 1 && get16(trailer1, 4) == rows,
        "line error: frame invalid, bit 2, one count");
  check(result.packets[rows + 3 + 9][3 + 3 * kWidth] == 0x2 && result.packets[rows + 3 + 8][3 + 3 * kWidth] == 0x2 &&
            result.packets[rows + 3 + 10][3 + 3 * kWidth] == 0x1,
        "line error marks rows 8 and 9 of a zero-vector subframe");

  // header error aborts the frame and it takes no number
  LaneStream aborted = stream;
  size_t headers = 0;
  for (size_t n = 0; n + 1 < aborted.size(); ++n) {
    if (!aborted[n].idle && aborted[n].words[0] == kSync1 && !aborted[n + 1].idle && aborted[n + 1].words[0] == 0x800) {
      if (++headers == 3) aborted[n + 2].words[0] ^= 0x001;  // subframe 2 of frame 0
    }
  }
  PipelineResult cut = run_pipeline(aborted, options);
  check(cut.aborted == 1 && cut.packets.size() == size_t(rows + 2) && get16(cut.packets[0], 1) == 0 &&
            cut.packets[0][11] == 0x11,
        "header error aborts the frame, the next one is frame 0");

  // host writes reach the frame they name and no earlier one
  PipelineOptions written = options;
  RegisterChange change;
  change.frame = planted("frames") ? 0 : 1;
  change.regs.ur1 = 15001;
  change.regs.tap_bank = 1;
  written.register_changes.push_back(change);
  TableWrite offset;
  offset.frame = 1;
  offset.bank = 1;
  offset.column = 200;
  offset.value = 300;
  written.table_writes.push_back(offset);
  TableWrite unused = offset;
  unused.bank = 0;
  unused.frame = 0;
  unused.column = 201;
  written.table_writes.push_back(unused);
  PipelineResult later = run_pipeline(stream, written);
  bool frame0_same = later.packets.size() == result.packets.size();
  for (int i = 0; frame0_same && i < rows + 2; ++i) frame0_same &= later.packets[i] == result.packets[i];
  check(frame0_same && get16(later.packets[0], 7) == 14990, "host writes for frame 1 leave frame 0 unchanged");
  check(get16(later.packets[rows + 2], 7) == 15001 && later.packets[rows + 3 + 4] != result.packets[rows + 3 + 4],
        "frame 1 takes its new register set and tap bank 1");

  // wiggling-table faults meet the scrub pass at the frame start
  PipelineOptions tables = options;
  Fault single;
  single.memory = FaultMemory::Wiggle;
  single.double_error = planted("scrub");
  single.frame = 0;
  single.frequency = 0;
  single.entry = 40;
  Fault twice = single;
  twice.double_error = true;
  twice.frame = 1;
  twice.frequency = 1;
  twice.entry = 201;
  tables.faults.push_back(single);
  tables.faults.push_back(twice);
  PipelineResult scrubbed = run_pipeline(stream, tables);
  bool lines_same = scrubbed.packets.size() == result.packets.size();
  for (int i = 0; lines_same && i < rows + 1; ++i) lines_same &= scrubbed.packets[i] == result.packets[i];
  const Packet& trailer0_scrubbed = scrubbed.packets[rows + 1];
  check(lines_same && get16(trailer0_scrubbed, 8) == get16(trailer0, 8) + 1 &&
            get16(trailer0_scrubbed, 10) == get16(trailer0, 10),
        "single table error repaired before the first row, counted once");
  bool every_line = true;
  for (int y = 0; y < rows && scrubbed.packets.size() == result.packets.size(); ++y)
    every_line &= (scrubbed.packets[rows + 3 + y][3 + 3 * kWidth] & 0x5) == 0x4;
  const Packet& trailer1_scrubbed = scrubbed.packets[2 * rows + 3];
  check(every_line && (trailer1_scrubbed[3] & 0x9) == 0x8 && get16(trailer1_scrubbed, 10) > get16(trailer1, 10),
        "double table error marks every line of the frame and the trailer");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc == 3 && std::strcmp(argv[1], "--plant") == 0) plant = argv[2];
  test_crc();
  test_secded();
  test_packets();
  test_lanes();
  test_tap_correction();
  test_matcher();
  test_median();
  test_warp();
  test_cordic();
  test_wiggle();
  test_unwrap();
  test_phase_pixel();
  test_pipeline();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
