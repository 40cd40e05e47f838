// Bit-exact model of the depth datapath, from sensor lane words to link packets.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace tof {

// FIXED SIZES AND CODES
constexpr int kWidth = 640;
constexpr int kLanes = 8;
constexpr int kLineWords = 164;
constexpr int kPayloadWords = 160;
constexpr int kSubframes = 8;
constexpr int kBlock = 16;
constexpr int kBlockColumns = kWidth / kBlock;
constexpr int kSearch = 8;
constexpr uint16_t kSync0 = 0xFFF;
constexpr uint16_t kSync1 = 0x000;
constexpr uint16_t kTraining = 0x6B5;
constexpr int kLineHeader = 4;  // code type 3'b100
constexpr int kLineImage = 5;   // code type 3'b101
constexpr int kSaturated = 4095;
constexpr uint16_t kDiffInvalid = 0x8000;
constexpr uint16_t kDiffSaturated = 0x8001;
constexpr uint16_t kDiffLineError = 0x8002;
constexpr int kTableEntries = 256;

// Arithmetic shift right, floor division by 2^n for every sign.
inline int64_t asr(int64_t value, int n) { return value >> n; }
inline int clamp(int value, int lo, int hi) { return value < lo ? lo : (value > hi ? hi : value); }

// IMAGE PLANE
struct Plane {
  int width = 0;
  int height = 0;
  std::vector<int32_t> pixels;

  Plane() = default;
  Plane(int w, int h, int32_t fill = 0) : width(w), height(h), pixels(size_t(w) * h, fill) {}
  int32_t& at(int y, int x) { return pixels[size_t(y) * width + x]; }
  int32_t at(int y, int x) const { return pixels[size_t(y) * width + x]; }
  // border rule, edge replication
  int32_t clamped(int y, int x) const { return at(clamp(y, 0, height - 1), clamp(x, 0, width - 1)); }
};

// REGISTERS CAPTURED IN THE FRAME DESCRIPTOR
struct Registers {
  int sat_level = 4094;
  std::array<int, kSubframes> ishift{5, 5, 5, 5, 5, 5, 5, 5};
  int tex_threshold = 2048;
  int ur1 = 14990;
  int ur2 = 19986;
  int n1 = 4;
  int n2 = 3;
  int w1 = 10;
  int ashift = 4;
  int eshift = 2;
  int tap_bank = 0;
  int wig_bank = 0;
};

// CRC
uint16_t crc12_update(uint16_t crc, uint32_t value, int bits);
uint16_t crc12_words(const uint16_t* words, int count);
uint32_t crc32(const uint8_t* bytes, size_t count);

// SECDED, codeword {check, data}
int secded_check_bits(int data_bits);
uint32_t secded_check(uint64_t data, int data_bits);
struct SecdedResult {
  uint64_t data = 0;  // corrected
  bool single = false;
  bool double_error = false;
};
SecdedResult secded_decode(uint64_t data, uint32_t check, int data_bits);

// Error counts of one frame, one per decode that flagged.
struct ErrorCounts {
  int single = 0;
  int double_error = 0;
  void add(const SecdedResult& result) {
    single += result.single;
    double_error += result.double_error;
  }
};

// LANE WORDS
using Slot = std::array<uint16_t, kLanes>;
struct LaneRecord {
  bool idle = false;
  long count = 1;  // idle slots
  Slot words{};
};
using LaneStream = std::vector<LaneRecord>;

bool read_lanes(const std::string& path, LaneStream* stream, std::string* error);
bool write_lanes(const std::string& path, const LaneStream& stream, const std::string& comment);

// Lane mapping of one line, taps A and B of W pixels to 8 x 160 payload words
std::array<std::array<uint16_t, kPayloadWords>, kLanes> pack_line(const std::vector<int>& tap_a,
                                                                  const std::vector<int>& tap_b);

// LANE DECODE
enum class LineKind { Header, Image, Unknown };
struct SensorLine {
  LineKind kind = LineKind::Unknown;
  int code_row = 0;   // row field of lane 0
  bool crc_error = false;
  bool code_error = false;  // lanes disagree on the code, or unknown type
  int subframe = 0;          // header only
  int frame_counter = 0;     // header only
  bool header_value_error = false;  // subframe word above 7
  std::vector<int> tap_a, tap_b;    // image lines, W raw values
};
std::vector<SensorLine> decode_lanes(const LaneStream& stream);

// FRONT-END FRAME ASSEMBLY
struct RawSubframe {
  Plane tap_a, tap_b;
  std::vector<uint8_t> line_error;  // per row
};
struct FrontFrame {
  int sensor_frame = 0;
  std::array<RawSubframe, kSubframes> subframes;
  int line_errors = 0;
};
struct AssemblyResult {
  std::vector<FrontFrame> frames;
  int aborted = 0;
};
AssemblyResult assemble_frames(const std::vector<SensorLine>& lines, int rows);

// TAP CORRECTION AND INTENSITY
struct TapTables {
  // [bank][tap][column]: offset unsigned 12 bit, gain delta signed 12 bit
  std::array<std::array<std::array<int, kWidth>, 2>, 2> offset{};
  std::array<std::array<std::array<int, kWidth>, 2>, 2> gain{};
};
int tap_correct(int raw, int offset, int gain, int sat_level);
int intensity(int corrected_a, int corrected_b, int ishift);
struct CorrectedSubframe {
  Plane tap_a, tap_b, intensity;
};
CorrectedSubframe correct_subframe(const RawSubframe& raw, const TapTables& tables, const Registers& regs,
                                   int subframe);

// BLOCK MATCHER
struct MatchResult {
  int dx = 0, dy = 0;  // d, quarter pixels
  bool textured = false;
  int sad = 0;         // integer SAD of d0
  int texture = 0;
  int d0x = 0, d0y = 0;
};
int block_texture(const Plane& cur, int bi, int bj);
MatchResult match_block(const Plane& cur, const Plane& ref, int bi, int bj, int tex_threshold);
int sample_quarter(const Plane& ref, int y, int x, int qy, int qx);
std::vector<MatchResult> match_subframe(const Plane& cur, const Plane& ref, int tex_threshold);

// VECTOR MEDIAN
struct Vector {
  int vx = 0, vy = 0;  // v = -d, quarter pixels
  bool valid = false;
  bool novec = false;
};
struct VectorField {
  int columns = kBlockColumns;
  int rows = 0;
  std::vector<Vector> vectors;
  Vector& at(int bj, int bi) { return vectors[size_t(bj) * columns + bi]; }
  const Vector& at(int bj, int bi) const { return vectors[size_t(bj) * columns + bi]; }
};
VectorField raw_vectors(const std::vector<MatchResult>& results, int block_rows);
VectorField zero_vectors(int block_rows);
Vector median_block(const VectorField& raw, int bi, int bj);
VectorField median_filter(const VectorField& raw);

// DELAY BUFFER AND WARP
struct DelayBuffer {
  Plane code_a, code_b;  // 18-bit codewords
};
DelayBuffer fill_delay_buffer(const CorrectedSubframe& taps);
struct WarpOutput {
  Plane difference;                 // 16-bit words
  std::vector<uint8_t> line_error;  // output row read a row with a line error
  std::vector<uint8_t> double_error;  // output row saw a double error
  ErrorCounts counts;
};
uint16_t warp_pixel(const DelayBuffer& buffer, const std::vector<uint8_t>& row_error, const Vector& v, int y,
                    int x, bool* line_error, ErrorCounts* counts, bool* double_error);
// Decodes counted for one row of block bi: columns X0 of its first pixel to X1 of
// its last, rows Y0 and Y1 (one row when they clamp together), both taps.
void warp_segment_counts(const DelayBuffer& buffer, const Vector& v, int y, int bi, ErrorCounts* counts);
WarpOutput warp_subframe(const DelayBuffer& buffer, const std::vector<uint8_t>& row_error,
                         const VectorField& filtered);

// SDRAM, two channels of 32 data and 8 check bits each
struct SdramWord {
  uint32_t data_a = 0, data_b = 0;
  uint8_t check_a = 0, check_b = 0;
};
class Sdram {
 public:
  Sdram();
  void write(uint32_t address, uint64_t data);
  // single errors per channel, one double error per word
  uint64_t read(uint32_t address, bool* double_error, ErrorCounts* counts) const;
  void flip(uint32_t address, int channel, uint64_t mask);  // data bits of one channel
 private:
  std::vector<SdramWord> words_;
};
uint32_t ref_word_address(int buffer, int y, int x);
uint32_t diff_word_address(int buffer, int y, int subframe, int x);
void write_reference(Sdram* sdram, int buffer, const Plane& intensity);
Plane read_reference(const Sdram& sdram, int buffer, int rows);
void write_difference(Sdram* sdram, int buffer, int subframe, const Plane& difference);

// PHASE UNIT
struct WiggleTables {
  // [bank][frequency][entry], 22-bit codewords of signed 16-bit offsets
  std::array<std::array<std::array<uint32_t, kTableEntries>, 2>, 2> code{};
  void set(int bank, int frequency, int entry, int value);
  int lookup(int bank, int frequency, int entry, ErrorCounts* counts, bool* double_error) const;
  // One scrub pass over a bank: single errors repaired, both kinds counted.
  // Returns true when the bank holds a double error.
  bool scrub(int bank, ErrorCounts* counts);
};
void cordic(int i, int q, int* phase, int* amplitude);
int wiggle_correct(int phase, int table_n, int table_n1);
struct Unwrapped {
  int range1 = 0, range2 = 0;  // R1, R2 of the winning pair
  int residual = 0;
};
Unwrapped unwrap(int range1, int range2, const Registers& regs);
struct PhaseOutput {
  int range = 0;
  int confidence = 0;
  bool invalid = false;
  bool saturated = false;
  bool double_error = false;
  int phase1 = 0, phase2 = 0, amp1 = 0, amp2 = 0, residual = 0;
};
PhaseOutput phase_pixel(const std::array<uint16_t, kSubframes>& words, const WiggleTables& tables,
                        const Registers& regs, ErrorCounts* counts);

// LINK PACKETS
using Packet = std::vector<uint8_t>;
Packet header_packet(int frame_number, int rows, const Registers& regs, int sensor_frame);
Packet line_packet(int row, const std::vector<int>& range, const std::vector<int>& confidence, int status);
struct TrailerFields {
  int frame_number = 0;
  int status = 0;
  int lines_sent = 0;
  int line_errors = 0;
  int single_errors = 0;
  int double_errors = 0;
};
Packet trailer_packet(const TrailerFields& fields);
bool write_packets(const std::string& path, const std::vector<Packet>& packets);

// FAULTS INJECTED INTO NAMED MEMORY WORDS
enum class FaultMemory { Delay, Sdram, Wiggle };
struct Fault {
  FaultMemory memory = FaultMemory::Delay;
  bool double_error = true;
  int frame = 0;     // front-end frame number
  int subframe = 0;  // delay, sdram
  int tap = 0;       // delay: 0 = A, 1 = B
  int row = 0;       // delay, sdram
  int col = 0;       // delay, sdram
  int frequency = 0; // wiggle: 0 = f1, 1 = f2
  int entry = 0;     // wiggle
};

// HOST WRITES BETWEEN FRAMES
// A register set takes effect from its front-end frame on. A table word is
// written before its frame starts, and stays.
struct RegisterChange {
  int frame = 0;
  Registers regs;
};
struct TableWrite {
  int frame = 0;
  bool wiggle = false;
  int bank = 0;
  int table = 0, tap = 0, column = 0;  // tap tables: 0 offset, 1 gain
  int frequency = 0, entry = 0;         // wiggling tables
  int value = 0;
};

// WHOLE PIPELINE
struct PipelineOptions {
  int rows = 480;
  Registers regs;
  TapTables taps;
  WiggleTables wiggle;
  std::vector<Fault> faults;
  std::vector<RegisterChange> register_changes;  // by rising frame
  std::vector<TableWrite> table_writes;
  bool zero_vectors = false;  // motion compensation off
  bool keep_debug = false;
};
struct FrameDebug {
  std::array<std::vector<MatchResult>, kSubframes> matches;
  std::array<VectorField, kSubframes> filtered;
  std::array<Plane, kSubframes> difference;
  ErrorCounts front_counts, back_counts;
  std::vector<int> range, confidence;  // H x W
  std::vector<uint8_t> line_status;
};
struct PipelineResult {
  std::vector<Packet> packets;
  std::vector<FrameDebug> frames;
  int aborted = 0;
};
PipelineResult run_pipeline(const LaneStream& stream, const PipelineOptions& options);

}  // namespace tof
