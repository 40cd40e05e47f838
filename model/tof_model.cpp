// Stage functions of the bit-exact datapath model.
#include "tof_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <tuple>

#include "secded_tables.h"

namespace tof {

// CRC
uint16_t crc12_update(uint16_t crc, uint32_t value, int bits) {
  for (int bit = bits - 1; bit >= 0; --bit) {
    int feedback = ((value >> bit) & 1) ^ ((crc >> 11) & 1);
    crc = uint16_t((crc << 1) & 0xFFF);
    if (feedback) crc ^= 0x80F;
  }
  return crc;
}

uint16_t crc12_words(const uint16_t* words, int count) {
  uint16_t crc = 0xFFF;
  for (int i = 0; i < count; ++i) crc = crc12_update(crc, words[i], 12);
  return crc;
}

uint32_t crc32(const uint8_t* bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

// SECDED
static const uint8_t* secded_columns(int data_bits) {
  switch (data_bits) {
    case 12: return secded::kColumns12;
    case 16: return secded::kColumns16;
    case 24: return secded::kColumns24;
    case 32: return secded::kColumns32;
    case 64: return secded::kColumns64;
  }
  std::fprintf(stderr, "secded: unsupported data width %d\n", data_bits);
  std::abort();
}

int secded_check_bits(int data_bits) {
  switch (data_bits) {
    case 12: return secded::kCheck12;
    case 16: return secded::kCheck16;
    case 24: return secded::kCheck24;
    case 32: return secded::kCheck32;
    case 64: return secded::kCheck64;
  }
  std::fprintf(stderr, "secded: unsupported data width %d\n", data_bits);
  std::abort();
}

uint32_t secded_check(uint64_t data, int data_bits) {
  const uint8_t* columns = secded_columns(data_bits);
  uint32_t check = 0;
  for (int j = 0; j < data_bits; ++j)
    if ((data >> j) & 1) check ^= columns[j];
  return check;
}

SecdedResult secded_decode(uint64_t data, uint32_t check, int data_bits) {
  const uint8_t* columns = secded_columns(data_bits);
  uint32_t syndrome = check ^ secded_check(data, data_bits);
  SecdedResult result;
  result.data = data;
  bool hit = false;
  for (int j = 0; j < data_bits; ++j) {
    if (syndrome != 0 && columns[j] == syndrome) {
      result.data ^= uint64_t(1) << j;
      hit = true;
    }
  }
  bool odd = __builtin_popcount(syndrome) & 1;
  bool weight_one = syndrome != 0 && (syndrome & (syndrome - 1)) == 0;
  result.single = odd && (hit || weight_one);
  result.double_error = syndrome != 0 && !result.single;
  return result;
}

// LANE FILES
bool read_lanes(const std::string& path, LaneStream* stream, std::string* error) {
  std::ifstream file(path);
  if (!file) {
    *error = "cannot open " + path;
    return false;
  }
  stream->clear();
  std::string line;
  long number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    LaneRecord record;
    if (line[0] == 'w' && line.size() == 1 + kLanes * 4) {
      bool good = true;
      for (int lane = 0; lane < kLanes && good; ++lane) {
        const char* field = line.c_str() + 1 + lane * 4;
        char* end = nullptr;
        if (field[0] != ' ') good = false;
        unsigned long value = std::strtoul(field + 1, &end, 16);
        if (end != field + 4 || value > 0xFFF) good = false;
        record.words[lane] = uint16_t(value);
      }
      if (good) {
        stream->push_back(record);
        continue;
      }
    } else if (line.compare(0, 5, "idle ") == 0) {
      char* end = nullptr;
      long count = std::strtol(line.c_str() + 5, &end, 10);
      if (*end == '\0' && count > 0) {
        record.idle = true;
        record.count = count;
        stream->push_back(record);
        continue;
      }
    }
    *error = path + ":" + std::to_string(number) + ": unparsed record";
    return false;
  }
  return true;
}

bool write_lanes(const std::string& path, const LaneStream& stream, const std::string& comment) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) return false;
  std::fprintf(file, "# %s\n", comment.c_str());
  for (const LaneRecord& record : stream) {
    if (record.idle) {
      std::fprintf(file, "idle %ld\n", record.count);
    } else {
      const Slot& w = record.words;
      std::fprintf(file, "w %03x %03x %03x %03x %03x %03x %03x %03x\n", w[0], w[1], w[2], w[3], w[4], w[5],
                   w[6], w[7]);
    }
  }
  return std::fclose(file) == 0;
}

std::array<std::array<uint16_t, kPayloadWords>, kLanes> pack_line(const std::vector<int>& tap_a,
                                                                  const std::vector<int>& tap_b) {
  std::array<std::array<uint16_t, kPayloadWords>, kLanes> payload{};
  for (int group = 0; group < kPayloadWords; ++group) {
    for (int lane = 0; lane < 4; ++lane) {
      payload[lane][group] = uint16_t(tap_a[4 * group + lane]);
      payload[lane + 4][group] = uint16_t(tap_b[4 * group + lane]);
    }
  }
  return payload;
}

// LANE DECODE
static SensorLine evaluate_line(const std::array<std::array<uint16_t, kLineWords - 2>, kLanes>& words) {
  SensorLine line;

  // bitwise majority code, one bad lane cannot change it
  uint16_t code = 0;
  for (int bit = 0; bit < 12; ++bit) {
    int ones = 0;
    for (int lane = 0; lane < kLanes; ++lane) ones += (words[lane][0] >> bit) & 1;
    if (ones >= 5) code |= uint16_t(1 << bit);
  }
  for (int lane = 0; lane < kLanes; ++lane)
    if (words[lane][0] != code) line.code_error = true;
  for (int lane = 0; lane < kLanes; ++lane)
    if (crc12_words(&words[lane][1], kPayloadWords) != words[lane][kPayloadWords + 1]) line.crc_error = true;

  int type = code >> 9;
  line.code_row = code & 0x1FF;
  if (type == kLineHeader) {
    line.kind = LineKind::Header;
    if (line.code_row != 0) line.code_error = true;
    line.subframe = words[0][1];
    line.frame_counter = words[0][2];
    if (line.subframe > 7) line.header_value_error = true;
    for (int lane = 1; lane < kLanes; ++lane)
      if (words[lane][1] != words[0][1] || words[lane][2] != words[0][2]) line.header_value_error = true;
    for (int lane = 0; lane < kLanes; ++lane)
      for (int n = 2; n < kPayloadWords; ++n)
        if (words[lane][1 + n] != 0) line.header_value_error = true;
    return line;
  }

  line.kind = type == kLineImage ? LineKind::Image : LineKind::Unknown;
  if (line.kind == LineKind::Unknown) line.code_error = true;
  line.tap_a.resize(kWidth);
  line.tap_b.resize(kWidth);
  for (int group = 0; group < kPayloadWords; ++group) {
    for (int lane = 0; lane < 4; ++lane) {
      line.tap_a[4 * group + lane] = words[lane][1 + group];
      line.tap_b[4 * group + lane] = words[lane + 4][1 + group];
    }
  }
  return line;
}

std::vector<SensorLine> decode_lanes(const LaneStream& stream) {
  enum class State { Hunt, Sync0, Line };
  State state = State::Hunt;
  int index = 0;
  std::array<std::array<uint16_t, kLineWords - 2>, kLanes> words{};
  std::vector<SensorLine> lines;

  auto all_equal = [](const Slot& slot, uint16_t value) {
    for (uint16_t w : slot)
      if (w != value) return false;
    return true;
  };

  auto feed = [&](const Slot& slot) {
    switch (state) {
      case State::Hunt:
        if (all_equal(slot, kSync0)) state = State::Sync0;
        break;
      case State::Sync0:
        if (all_equal(slot, kSync1)) {
          state = State::Line;
          index = 0;
        } else if (!all_equal(slot, kSync0)) {
          state = State::Hunt;
        }
        break;
      case State::Line:
        for (int lane = 0; lane < kLanes; ++lane) words[lane][index] = slot[lane];
        if (++index == kLineWords - 2) {
          lines.push_back(evaluate_line(words));
          state = State::Hunt;
        }
        break;
    }
  };

  Slot training;
  training.fill(kTraining);
  for (const LaneRecord& record : stream) {
    if (!record.idle) {
      feed(record.words);
      continue;
    }
    // Training words only matter inside a line, where they are data.
    for (long i = 0; i < record.count && state != State::Hunt; ++i) feed(training);
  }
  return lines;
}

// FRONT-END FRAME ASSEMBLY
AssemblyResult assemble_frames(const std::vector<SensorLine>& lines, int rows) {
  enum class State { Waiting, Rows, Between };
  State state = State::Waiting;
  AssemblyResult result;
  FrontFrame frame;
  int expected = 0;
  int row = 0;

  auto begin_subframe = [&](int subframe) {
    RawSubframe& raw = frame.subframes[subframe];
    raw.tap_a = Plane(kWidth, rows);
    raw.tap_b = Plane(kWidth, rows);
    raw.line_error.assign(rows, 0);
    expected = subframe;
    row = 0;
    state = State::Rows;
  };

  for (const SensorLine& line : lines) {
    // A line of unknown type where a header is due counts as a bad header.
    if (line.kind == LineKind::Header || (line.kind == LineKind::Unknown && state == State::Between)) {
      bool bad = line.kind != LineKind::Header || line.crc_error || line.code_error || line.header_value_error;
      if (state == State::Waiting) {
        if (!bad && line.subframe == 0) {
          frame = FrontFrame();
          frame.sensor_frame = line.frame_counter;
          begin_subframe(0);
        }
      } else if (state == State::Rows || bad || line.subframe != expected + 1) {
        ++result.aborted;
        state = State::Waiting;
      } else {
        begin_subframe(expected + 1);
      }
      continue;
    }

    if (state != State::Rows) continue;
    RawSubframe& raw = frame.subframes[expected];
    bool error = line.crc_error || line.code_error || line.code_row != row;
    for (int x = 0; x < kWidth; ++x) {
      raw.tap_a.at(row, x) = line.tap_a[x];
      raw.tap_b.at(row, x) = line.tap_b[x];
    }
    raw.line_error[row] = error;
    frame.line_errors += error;
    if (++row == rows) {
      if (expected == kSubframes - 1) {
        result.frames.push_back(frame);
        state = State::Waiting;
      } else {
        state = State::Between;
      }
    }
  }
  return result;
}

// TAP CORRECTION AND INTENSITY
int tap_correct(int raw, int offset, int gain, int sat_level) {
  if (raw >= sat_level) return kSaturated;
  int64_t product = int64_t(raw - offset) * (2048 + gain);
  return clamp(int(asr(product + 1024, 11)), 0, 4094);
}

int intensity(int corrected_a, int corrected_b, int ishift) {
  return std::min(255, (corrected_a + corrected_b) >> ishift);
}

CorrectedSubframe correct_subframe(const RawSubframe& raw, const TapTables& tables, const Registers& regs,
                                   int subframe) {
  int rows = raw.tap_a.height;
  CorrectedSubframe out{Plane(kWidth, rows), Plane(kWidth, rows), Plane(kWidth, rows)};
  const auto& offset = tables.offset[regs.tap_bank];
  const auto& gain = tables.gain[regs.tap_bank];
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      int a = tap_correct(raw.tap_a.at(y, x), offset[0][x], gain[0][x], regs.sat_level);
      int b = tap_correct(raw.tap_b.at(y, x), offset[1][x], gain[1][x], regs.sat_level);
      out.tap_a.at(y, x) = a;
      out.tap_b.at(y, x) = b;
      out.intensity.at(y, x) = intensity(a, b, regs.ishift[subframe]);
    }
  }
  return out;
}

// BLOCK MATCHER
int block_texture(const Plane& cur, int bi, int bj) {
  int x0 = bi * kBlock, y0 = bj * kBlock;
  int texture = 0;
  for (int w = 0; w < kBlock; ++w)
    for (int u = 0; u < kBlock - 1; ++u) texture += std::abs(cur.at(y0 + w, x0 + u + 1) - cur.at(y0 + w, x0 + u));
  for (int w = 0; w < kBlock - 1; ++w)
    for (int u = 0; u < kBlock; ++u) texture += std::abs(cur.at(y0 + w + 1, x0 + u) - cur.at(y0 + w, x0 + u));
  return texture;
}

int sample_quarter(const Plane& ref, int y, int x, int qy, int qx) {
  int big_x = x + int(asr(qx, 2)), fx = qx & 3;
  int big_y = y + int(asr(qy, 2)), fy = qy & 3;
  int p00 = ref.clamped(big_y, big_x), p10 = ref.clamped(big_y, big_x + 1);
  int p01 = ref.clamped(big_y + 1, big_x), p11 = ref.clamped(big_y + 1, big_x + 1);
  return ((4 - fx) * (4 - fy) * p00 + fx * (4 - fy) * p10 + (4 - fx) * fy * p01 + fx * fy * p11 + 8) >> 4;
}

namespace {

using Key = std::tuple<int, int, int, int>;  // cost, |x| + |y|, y, x

Key make_key(int cost, int x, int y) { return Key(cost, std::abs(x) + std::abs(y), y, x); }

// Reference with a replicated margin, so the search needs no clamping.
struct PaddedRef {
  static constexpr int kPad = 12;
  int width, height;
  std::vector<int32_t> pixels;
  explicit PaddedRef(const Plane& ref) : width(ref.width + 2 * kPad), height(ref.height + 2 * kPad) {
    pixels.resize(size_t(width) * height);
    for (int y = 0; y < height; ++y)
      for (int x = 0; x < width; ++x) pixels[size_t(y) * width + x] = ref.clamped(y - kPad, x - kPad);
  }
  int at(int y, int x) const { return pixels[size_t(y + kPad) * width + x + kPad]; }
  int quarter(int y, int x, int qy, int qx) const {
    int big_x = x + int(asr(qx, 2)), fx = qx & 3;
    int big_y = y + int(asr(qy, 2)), fy = qy & 3;
    return ((4 - fx) * (4 - fy) * at(big_y, big_x) + fx * (4 - fy) * at(big_y, big_x + 1) +
            (4 - fx) * fy * at(big_y + 1, big_x) + fx * fy * at(big_y + 1, big_x + 1) + 8) >> 4;
  }
};

int block_sad(const Plane& cur, const PaddedRef& ref, int x0, int y0, int dx, int dy) {
  int sad = 0;
  for (int w = 0; w < kBlock; ++w)
    for (int u = 0; u < kBlock; ++u) sad += std::abs(cur.at(y0 + w, x0 + u) - ref.at(y0 + w + dy, x0 + u + dx));
  return sad;
}

int block_sad_quarter(const Plane& cur, const PaddedRef& ref, int x0, int y0, int qx, int qy) {
  int sad = 0;
  for (int w = 0; w < kBlock; ++w)
    for (int u = 0; u < kBlock; ++u) sad += std::abs(cur.at(y0 + w, x0 + u) - ref.quarter(y0 + w, x0 + u, qy, qx));
  return sad;
}

MatchResult match_padded(const Plane& cur, const PaddedRef& ref, int bi, int bj, int tex_threshold) {
  int x0 = bi * kBlock, y0 = bj * kBlock;
  MatchResult result;

  // integer search
  Key best;
  bool first = true;
  for (int dy = -kSearch; dy <= kSearch; ++dy) {
    for (int dx = -kSearch; dx <= kSearch; ++dx) {
      int sad = block_sad(cur, ref, x0, y0, dx, dy);
      Key key = make_key(sad, dx, dy);
      if (first || key < best) {
        best = key;
        result.d0x = dx;
        result.d0y = dy;
        result.sad = sad;
        first = false;
      }
    }
  }

  // half and quarter steps
  int qx = 4 * result.d0x, qy = 4 * result.d0y;
  for (int step : {2, 1}) {
    int center_x = qx, center_y = qy;
    first = true;
    for (int b = -1; b <= 1; ++b) {
      for (int a = -1; a <= 1; ++a) {
        int cx = center_x + step * a, cy = center_y + step * b;
        Key key = make_key(block_sad_quarter(cur, ref, x0, y0, cx, cy), cx, cy);
        if (first || key < best) {
          best = key;
          qx = cx;
          qy = cy;
          first = false;
        }
      }
    }
  }

  result.dx = qx;
  result.dy = qy;
  result.texture = block_texture(cur, bi, bj);
  result.textured = result.texture >= tex_threshold;
  return result;
}

}  // namespace

MatchResult match_block(const Plane& cur, const Plane& ref, int bi, int bj, int tex_threshold) {
  return match_padded(cur, PaddedRef(ref), bi, bj, tex_threshold);
}

std::vector<MatchResult> match_subframe(const Plane& cur, const Plane& ref, int tex_threshold) {
  PaddedRef padded(ref);
  std::vector<MatchResult> results;
  for (int bj = 0; bj < cur.height / kBlock; ++bj)
    for (int bi = 0; bi < kBlockColumns; ++bi) results.push_back(match_padded(cur, padded, bi, bj, tex_threshold));
  return results;
}

// VECTOR MEDIAN
VectorField raw_vectors(const std::vector<MatchResult>& results, int block_rows) {
  VectorField field;
  field.rows = block_rows;
  field.vectors.resize(size_t(block_rows) * kBlockColumns);
  for (size_t n = 0; n < field.vectors.size(); ++n) {
    field.vectors[n].vx = -results[n].dx;
    field.vectors[n].vy = -results[n].dy;
    field.vectors[n].valid = results[n].textured;
  }
  return field;
}

VectorField zero_vectors(int block_rows) {
  VectorField field;
  field.rows = block_rows;
  field.vectors.assign(size_t(block_rows) * kBlockColumns, Vector{0, 0, true, false});
  return field;
}

Vector median_block(const VectorField& raw, int bi, int bj) {
  std::vector<Vector> neighbours;
  for (int dj = -1; dj <= 1; ++dj) {
    for (int di = -1; di <= 1; ++di) {
      int j = bj + dj, i = bi + di;
      if (j < 0 || j >= raw.rows || i < 0 || i >= raw.columns) continue;
      if (raw.at(j, i).valid) neighbours.push_back(raw.at(j, i));
    }
  }

  Vector out{0, 0, false, true};
  int best = -1;
  for (const Vector& candidate : neighbours) {
    int cost = 0;
    for (const Vector& other : neighbours)
      cost += std::abs(candidate.vx - other.vx) + std::abs(candidate.vy - other.vy);
    if (best < 0 || cost < best) {
      best = cost;
      out = Vector{candidate.vx, candidate.vy, true, false};
    }
  }
  return out;
}

VectorField median_filter(const VectorField& raw) {
  VectorField field;
  field.rows = raw.rows;
  field.vectors.resize(raw.vectors.size());
  for (int bj = 0; bj < raw.rows; ++bj)
    for (int bi = 0; bi < raw.columns; ++bi) field.at(bj, bi) = median_block(raw, bi, bj);
  return field;
}

// DELAY BUFFER AND WARP
DelayBuffer fill_delay_buffer(const CorrectedSubframe& taps) {
  DelayBuffer buffer{taps.tap_a, taps.tap_b};
  for (Plane* plane : {&buffer.code_a, &buffer.code_b})
    for (int32_t& word : plane->pixels) word = int32_t(uint32_t(word) | (secded_check(uint32_t(word), 12) << 12));
  return buffer;
}

uint16_t warp_pixel(const DelayBuffer& buffer, const std::vector<uint8_t>& row_error, const Vector& v, int y,
                    int x, bool* line_error, ErrorCounts* counts, bool* double_error) {
  int rows = buffer.code_a.height;
  int big_x = x + int(asr(v.vx, 2)), fx = v.vx & 3;
  int big_y = y + int(asr(v.vy, 2)), fy = v.vy & 3;
  int y0 = clamp(big_y, 0, rows - 1), y1 = clamp(big_y + 1, 0, rows - 1);
  int x0 = clamp(big_x, 0, kWidth - 1), x1 = clamp(big_x + 1, 0, kWidth - 1);

  bool invalid = false, saturated = false;
  int taps[2];
  const Plane* planes[2] = {&buffer.code_a, &buffer.code_b};
  for (int t = 0; t < 2; ++t) {
    int p[4];
    const int ys[4] = {y0, y0, y1, y1};
    const int xs[4] = {x0, x1, x0, x1};
    for (int n = 0; n < 4; ++n) {
      uint32_t code = uint32_t(planes[t]->at(ys[n], xs[n]));
      SecdedResult word = secded_decode(code & 0xFFF, code >> 12, 12);
      if (counts) counts->add(word);
      invalid |= word.double_error;
      saturated |= word.data == kSaturated;
      p[n] = int(word.data);
    }
    taps[t] = ((4 - fx) * (4 - fy) * p[0] + fx * (4 - fy) * p[1] + (4 - fx) * fy * p[2] + fx * fy * p[3] + 8) >> 4;
  }
  *double_error = invalid;
  *line_error = row_error[y0] || row_error[y1];
  if (invalid) return kDiffInvalid;
  if (*line_error) return kDiffLineError;
  if (saturated) return kDiffSaturated;
  return uint16_t(((taps[0] - taps[1]) & 0x1FFF) | (v.novec ? 0x2000 : 0));
}

void warp_segment_counts(const DelayBuffer& buffer, const Vector& v, int y, int bi, ErrorCounts* counts) {
  int rows = buffer.code_a.height;
  int big_y = y + int(asr(v.vy, 2));
  int y0 = clamp(big_y, 0, rows - 1), y1 = clamp(big_y + 1, 0, rows - 1);
  int first = bi * kBlock + int(asr(v.vx, 2));
  for (int k = 0; k <= kBlock; ++k) {
    int x = clamp(first + k, 0, kWidth - 1);
    for (int n = 0; n < (y0 == y1 ? 1 : 2); ++n) {
      int row = n == 0 ? y0 : y1;
      for (const Plane* plane : {&buffer.code_a, &buffer.code_b}) {
        uint32_t code = uint32_t(plane->at(row, x));
        counts->add(secded_decode(code & 0xFFF, code >> 12, 12));
      }
    }
  }
}

WarpOutput warp_subframe(const DelayBuffer& buffer, const std::vector<uint8_t>& row_error,
                         const VectorField& filtered) {
  int rows = buffer.code_a.height;
  WarpOutput out;
  out.difference = Plane(kWidth, rows);
  out.line_error.assign(rows, 0);
  out.double_error.assign(rows, 0);
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < kWidth; ++x) {
      bool line_error = false, double_error = false;
      const Vector& v = filtered.at(y / kBlock, x / kBlock);
      out.difference.at(y, x) = warp_pixel(buffer, row_error, v, y, x, &line_error, nullptr, &double_error);
      out.line_error[y] |= line_error;
      out.double_error[y] |= double_error;
    }
    for (int bi = 0; bi < kBlockColumns; ++bi)
      warp_segment_counts(buffer, filtered.at(y / kBlock, bi), y, bi, &out.counts);
  }
  return out;
}

// SDRAM
Sdram::Sdram() : words_(0x300000) {}

void Sdram::write(uint32_t address, uint64_t data) {
  SdramWord& word = words_.at(address);
  word.data_a = uint32_t(data);
  word.data_b = uint32_t(data >> 32);
  word.check_a = uint8_t(secded_check(word.data_a, 32));
  word.check_b = uint8_t(secded_check(word.data_b, 32));
}

uint64_t Sdram::read(uint32_t address, bool* double_error, ErrorCounts* counts) const {
  const SdramWord& word = words_.at(address);
  SecdedResult a = secded_decode(word.data_a, word.check_a, 32);
  SecdedResult b = secded_decode(word.data_b, word.check_b, 32);
  bool either = a.double_error || b.double_error;
  if (counts) {
    counts->single += a.single + b.single;
    counts->double_error += either;
  }
  if (double_error) *double_error = either;
  return a.data | (b.data << 32);
}

void Sdram::flip(uint32_t address, int channel, uint64_t mask) {
  SdramWord& word = words_.at(address);
  if (channel == 0)
    word.data_a ^= uint32_t(mask);
  else
    word.data_b ^= uint32_t(mask);
}

uint32_t ref_word_address(int buffer, int y, int x) { return uint32_t(buffer * 0x010000 + y * 80 + x / 8); }

uint32_t diff_word_address(int buffer, int y, int subframe, int x) {
  return uint32_t(0x100000 + buffer * 0x100000 + y * 1280 + subframe * 160 + x / 4);
}

void write_reference(Sdram* sdram, int buffer, const Plane& intensity) {
  for (int y = 0; y < intensity.height; ++y) {
    for (int word = 0; word < kWidth / 8; ++word) {
      uint64_t data = 0;
      for (int m = 0; m < 8; ++m) data |= uint64_t(intensity.at(y, 8 * word + m) & 0xFF) << (8 * m);
      sdram->write(ref_word_address(buffer, y, 8 * word), data);
    }
  }
}

Plane read_reference(const Sdram& sdram, int buffer, int rows) {
  Plane ref(kWidth, rows);
  for (int y = 0; y < rows; ++y) {
    for (int word = 0; word < kWidth / 8; ++word) {
      uint64_t data = sdram.read(ref_word_address(buffer, y, 8 * word), nullptr, nullptr);
      for (int m = 0; m < 8; ++m) ref.at(y, 8 * word + m) = int((data >> (8 * m)) & 0xFF);
    }
  }
  return ref;
}

void write_difference(Sdram* sdram, int buffer, int subframe, const Plane& difference) {
  for (int y = 0; y < difference.height; ++y) {
    for (int word = 0; word < kWidth / 4; ++word) {
      uint64_t data = 0;
      for (int m = 0; m < 4; ++m) data |= uint64_t(difference.at(y, 4 * word + m) & 0xFFFF) << (16 * m);
      sdram->write(diff_word_address(buffer, y, subframe, 4 * word), data);
    }
  }
}

// PHASE UNIT
void WiggleTables::set(int bank, int frequency, int entry, int value) {
  uint32_t data = uint32_t(value) & 0xFFFF;
  code[bank][frequency][entry] = data | (secded_check(data, 16) << 16);
}

int WiggleTables::lookup(int bank, int frequency, int entry, ErrorCounts* counts, bool* double_error) const {
  uint32_t word = code[bank][frequency][entry];
  SecdedResult result = secded_decode(word & 0xFFFF, word >> 16, 16);
  counts->add(result);
  *double_error |= result.double_error;
  return int(int16_t(uint16_t(result.data)));
}

bool WiggleTables::scrub(int bank, ErrorCounts* counts) {
  bool double_error = false;
  for (int frequency = 0; frequency < 2; ++frequency) {
    for (int entry = 0; entry < kTableEntries; ++entry) {
      uint32_t word = code[bank][frequency][entry];
      SecdedResult result = secded_decode(word & 0xFFFF, word >> 16, 16);
      counts->add(result);
      double_error |= result.double_error;
      if (result.single) set(bank, frequency, entry, int(result.data));
    }
  }
  return double_error;
}

static int wrap20(int64_t value) { return int(((value + 0x80000) & 0xFFFFF) - 0x80000); }

void cordic(int i, int q, int* phase, int* amplitude) {
  static const int kAngles[16] = {131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                  652,    326,   163,   81,    41,    20,   10,   5};
  int x, y, z;
  if (i < 0) {
    x = wrap20(int64_t(-i) * 4);
    y = wrap20(int64_t(-q) * 4);
    z = 0x80000;
  } else {
    x = wrap20(int64_t(i) * 4);
    y = wrap20(int64_t(q) * 4);
    z = 0;
  }
  for (int n = 0; n < 16; ++n) {
    int x_shift = int(asr(x, n)), y_shift = int(asr(y, n));
    if (y >= 0) {
      x = wrap20(int64_t(x) + y_shift);
      y = wrap20(int64_t(y) - x_shift);
      z = (z + kAngles[n]) & 0xFFFFF;
    } else {
      x = wrap20(int64_t(x) - y_shift);
      y = wrap20(int64_t(y) + x_shift);
      z = (z - kAngles[n]) & 0xFFFFF;
    }
  }
  *phase = ((z + 8) >> 4) & 0xFFFF;
  *amplitude = std::min(65535, int(asr(x, 2)));
}

int wiggle_correct(int phase, int table_n, int table_n1) {
  int f = phase & 255;
  int correction = table_n + int(asr(int64_t(table_n1 - table_n) * f + 128, 8));
  return (phase - correction) & 0xFFFF;
}

Unwrapped unwrap(int range1, int range2, const Registers& regs) {
  Unwrapped best;
  best.residual = -1;
  // A wrap count of 0 still searches one wrap.
  for (int n1 = 0; n1 < std::max(1, regs.n1); ++n1) {
    for (int n2 = 0; n2 < std::max(1, regs.n2); ++n2) {
      int r1 = range1 + n1 * regs.ur1;
      int r2 = range2 + n2 * regs.ur2;
      int residual = std::abs(r1 - r2);
      if (best.residual < 0 || residual < best.residual) best = Unwrapped{r1, r2, residual};
    }
  }
  return best;
}

static int sign_extend13(uint16_t word) {
  int value = word & 0x1FFF;
  return value >= 0x1000 ? value - 0x2000 : value;
}

PhaseOutput phase_pixel(const std::array<uint16_t, kSubframes>& words, const WiggleTables& tables,
                        const Registers& regs, ErrorCounts* counts) {
  PhaseOutput out;
  bool novec = false;
  int e[kSubframes];
  for (int k = 0; k < kSubframes; ++k) {
    out.invalid |= words[k] == kDiffInvalid || words[k] == kDiffLineError;
    out.saturated |= words[k] == kDiffSaturated;
    novec |= (words[k] & 0x2000) != 0;
    e[k] = sign_extend13(words[k]);
  }

  // Every pixel runs the arithmetic and reads its four table entries, invalid ones too.
  int ranges[2];
  int amps[2];
  const int i_values[2] = {e[0] - e[2], e[4] - e[6]};
  const int q_values[2] = {e[1] - e[3], e[5] - e[7]};
  const int unambiguous[2] = {regs.ur1, regs.ur2};
  int phases[2];
  for (int f = 0; f < 2; ++f) {
    cordic(i_values[f], q_values[f], &phases[f], &amps[f]);
    int n = phases[f] >> 8;
    int t0 = tables.lookup(regs.wig_bank, f, n, counts, &out.double_error);
    int t1 = tables.lookup(regs.wig_bank, f, (n + 1) & 255, counts, &out.double_error);
    int corrected = wiggle_correct(phases[f], t0, t1);
    ranges[f] = int((int64_t(corrected) * unambiguous[f] + 32768) >> 16);
  }
  out.invalid |= out.double_error;

  Unwrapped best = unwrap(ranges[0], ranges[1], regs);
  int best_e = best.residual, best_r1 = best.range1, best_r2 = best.range2;

  int w1 = std::min(16, regs.w1);
  int range = std::min(65535, (w1 * best_r1 + (16 - w1) * best_r2 + 8) >> 4);
  int amplitude = std::min(255, (amps[0] + amps[1]) >> regs.ashift);
  int penalty = std::min(255, best_e >> regs.eshift);
  int confidence = std::max(0, amplitude - penalty);
  if (novec) confidence >>= 1;

  out.phase1 = phases[0];
  out.phase2 = phases[1];
  out.amp1 = amps[0];
  out.amp2 = amps[1];
  out.residual = best_e;
  if (out.invalid || out.saturated) {
    out.range = 0;
    out.confidence = 0;
  } else {
    out.range = range;
    out.confidence = confidence;
  }
  return out;
}

// LINK PACKETS
static void put16(Packet* packet, int value) {
  packet->push_back(uint8_t(value & 0xFF));
  packet->push_back(uint8_t((value >> 8) & 0xFF));
}

static void finish(Packet* packet) {
  uint32_t crc = crc32(packet->data(), packet->size());
  for (int n = 0; n < 4; ++n) packet->push_back(uint8_t(crc >> (8 * n)));
}

static int saturate16(int value) { return std::min(value, 65535); }

Packet header_packet(int frame_number, int rows, const Registers& regs, int sensor_frame) {
  Packet packet{0x01};
  put16(&packet, frame_number);
  put16(&packet, kWidth);
  put16(&packet, rows);
  put16(&packet, regs.ur1);
  put16(&packet, regs.ur2);
  packet.push_back(uint8_t(sensor_frame & 0xFF));
  packet.insert(packet.end(), 4, 0);
  finish(&packet);
  return packet;
}

Packet line_packet(int row, const std::vector<int>& range, const std::vector<int>& confidence, int status) {
  Packet packet{0x02};
  put16(&packet, row);
  for (int x = 0; x < kWidth; ++x) {
    put16(&packet, range[x]);
    packet.push_back(uint8_t(confidence[x]));
  }
  packet.push_back(uint8_t(status));
  finish(&packet);
  return packet;
}

Packet trailer_packet(const TrailerFields& fields) {
  Packet packet{0x03};
  put16(&packet, fields.frame_number);
  packet.push_back(uint8_t(fields.status));
  put16(&packet, saturate16(fields.lines_sent));
  put16(&packet, saturate16(fields.line_errors));
  put16(&packet, saturate16(fields.single_errors));
  put16(&packet, saturate16(fields.double_errors));
  packet.insert(packet.end(), 4, 0);
  finish(&packet);
  return packet;
}

bool write_packets(const std::string& path, const std::vector<Packet>& packets) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) return false;
  std::string text;
  for (const Packet& packet : packets) {
    text.clear();
    static const char kHex[] = "0123456789abcdef";
    for (uint8_t byte : packet) {
      text.push_back(kHex[byte >> 4]);
      text.push_back(kHex[byte & 15]);
    }
    text.push_back('\n');
    std::fwrite(text.data(), 1, text.size(), file);
  }
  return std::fclose(file) == 0;
}

// WHOLE PIPELINE
static uint64_t fault_mask(bool double_error, int shift) {
  return (double_error ? uint64_t(3) : uint64_t(1)) << shift;
}

PipelineResult run_pipeline(const LaneStream& stream, const PipelineOptions& options) {
  const int rows = options.rows;
  const int block_rows = rows / kBlock;
  PipelineResult result;

  AssemblyResult assembly = assemble_frames(decode_lanes(stream), rows);
  result.aborted = assembly.aborted;

  Sdram sdram;
  WiggleTables wiggle = options.wiggle;
  TapTables taps = options.taps;
  for (size_t number = 0; number < assembly.frames.size(); ++number) {
    const FrontFrame& frame = assembly.frames[number];
    Registers regs = options.regs;
    for (const RegisterChange& change : options.register_changes)
      if (change.frame <= int(number)) regs = change.regs;
    for (const TableWrite& write : options.table_writes) {
      if (write.frame != int(number)) continue;
      if (write.wiggle) {
        wiggle.set(write.bank, write.frequency, write.entry, write.value);
      } else if (write.table == 0) {
        taps.offset[write.bank][write.tap][write.column] = write.value & 0xFFF;
      } else {
        taps.gain[write.bank][write.tap][write.column] = ((write.value & 0xFFF) ^ 0x800) - 0x800;
      }
    }
    const int frame_number = int(number & 0xFFFF);
    const int buffer = int(number & 1);
    FrameDebug debug;
    ErrorCounts counts;
    std::vector<uint8_t> row_double_error(rows, 0);

    // front end
    std::array<CorrectedSubframe, kSubframes> corrected;
    for (int k = 0; k < kSubframes; ++k) corrected[k] = correct_subframe(frame.subframes[k], taps, regs, k);
    write_reference(&sdram, buffer, corrected[0].intensity);
    Plane ref = read_reference(sdram, buffer, rows);

    for (int k = 0; k < kSubframes; ++k) {
      VectorField filtered;
      if (k == 0 || options.zero_vectors) {
        filtered = zero_vectors(block_rows);
      } else {
        std::vector<MatchResult> matches = match_subframe(corrected[k].intensity, ref, regs.tex_threshold);
        filtered = median_filter(raw_vectors(matches, block_rows));
        if (options.keep_debug) debug.matches[k] = matches;
      }

      DelayBuffer delay = fill_delay_buffer(corrected[k]);
      for (const Fault& fault : options.faults) {
        if (fault.memory != FaultMemory::Delay || fault.frame != int(number) || fault.subframe != k) continue;
        Plane& plane = fault.tap == 0 ? delay.code_a : delay.code_b;
        plane.at(fault.row, fault.col) ^= int32_t(fault_mask(fault.double_error, 0));
      }

      WarpOutput warp = warp_subframe(delay, frame.subframes[k].line_error, filtered);
      counts.single += warp.counts.single;
      counts.double_error += warp.counts.double_error;
      for (int y = 0; y < rows; ++y) {
        row_double_error[y] |= warp.double_error[y];
      }
      write_difference(&sdram, buffer, k, warp.difference);
      if (options.keep_debug) {
        debug.filtered[k] = filtered;
        debug.difference[k] = warp.difference;
      }
    }

    // memory faults that the back end meets
    for (const Fault& fault : options.faults) {
      if (fault.frame != int(number)) continue;
      if (fault.memory == FaultMemory::Sdram) {
        int m = fault.col % 4;
        sdram.flip(diff_word_address(buffer, fault.row, fault.subframe, fault.col), m / 2,
                   fault_mask(fault.double_error, 16 * (m % 2)));
      } else if (fault.memory == FaultMemory::Wiggle) {
        uint32_t& word = wiggle.code[regs.wig_bank][fault.frequency][fault.entry];
        word ^= uint32_t(fault_mask(fault.double_error, 0));
      }
    }

    // back end
    ErrorCounts front_counts = counts;
    result.packets.push_back(header_packet(frame_number, rows, regs, frame.sensor_frame));

    // The scrub passes over the frame's bank before the first row. A double
    // error that it finds marks every line.
    const bool table_bad = wiggle.scrub(regs.wig_bank, &counts);
    bool frame_valid = true;
    if (options.keep_debug) {
      debug.range.assign(size_t(rows) * kWidth, 0);
      debug.confidence.assign(size_t(rows) * kWidth, 0);
    }
    for (int y = 0; y < rows; ++y) {
      std::array<std::array<uint16_t, kSubframes>, kWidth> words;
      bool line_double = row_double_error[y] || table_bad;
      for (int k = 0; k < kSubframes; ++k) {
        for (int word = 0; word < kWidth / 4; ++word) {
          bool word_error = false;
          uint64_t data = sdram.read(diff_word_address(buffer, y, k, 4 * word), &word_error, &counts);
          line_double |= word_error;
          for (int m = 0; m < 4; ++m)
            words[4 * word + m][k] = word_error ? kDiffInvalid : uint16_t(data >> (16 * m));
        }
      }

      std::vector<int> range(kWidth), confidence(kWidth);
      bool any_invalid = false, row_line = false;
      for (int x = 0; x < kWidth; ++x)
        for (int k = 0; k < kSubframes; ++k) row_line |= words[x][k] == kDiffLineError;
      for (int x = 0; x < kWidth; ++x) {
        PhaseOutput pixel = phase_pixel(words[x], wiggle, regs, &counts);
        line_double |= pixel.double_error;
        any_invalid |= pixel.invalid;
        range[x] = pixel.range;
        confidence[x] = pixel.confidence;
      }
      bool valid = !any_invalid && !line_double;
      int status = (valid ? 1 : 0) | (row_line ? 2 : 0) | (line_double ? 4 : 0);
      frame_valid &= valid;
      result.packets.push_back(line_packet(y, range, confidence, status));
      if (options.keep_debug) {
        std::copy(range.begin(), range.end(), debug.range.begin() + size_t(y) * kWidth);
        std::copy(confidence.begin(), confidence.end(), debug.confidence.begin() + size_t(y) * kWidth);
        debug.line_status.push_back(uint8_t(status));
      }
    }

    TrailerFields trailer;
    trailer.frame_number = frame_number;
    trailer.lines_sent = rows;
    trailer.line_errors = frame.line_errors;
    trailer.single_errors = counts.single;
    trailer.double_errors = counts.double_error;
    // a double error anywhere in the frame's data or tables leaves the frame invalid
    frame_valid &= counts.double_error == 0;
    trailer.status = (frame_valid ? 1 : 0) | (frame.line_errors ? 4 : 0) | (counts.double_error ? 8 : 0);
    result.packets.push_back(trailer_packet(trailer));
    if (options.keep_debug) {
      debug.front_counts = front_counts;
      debug.back_counts = ErrorCounts{counts.single - front_counts.single,
                                      counts.double_error - front_counts.double_error};
      result.frames.push_back(std::move(debug));
    }
  }
  return result;
}

}  // namespace tof
