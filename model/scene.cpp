// Synthetic docking scenes and their sensor lane streams.
#include "scene.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

namespace scene {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kLight = 299792458.0;
constexpr double kSlotNs = 40.0;
constexpr int kSamples = 4;  // per axis and pixel

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

unsigned long long splitmix(unsigned long long* state) {
  unsigned long long z = (*state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

double uniform(unsigned long long* state) { return double(splitmix(state) >> 11) * (1.0 / 9007199254740992.0); }

double gaussian(unsigned long long* state) {
  double u1 = uniform(state), u2 = uniform(state);
  if (u1 < 1e-300) u1 = 1e-300;
  return std::sqrt(-2.0 * std::log(u1)) * std::cos(2.0 * kPi * u2);
}

double lattice(unsigned long seed, long iu, long iw) {
  unsigned long long state = (unsigned long long)(iu * 73856093L) ^ (unsigned long long)(iw * 19349663L) ^
                             ((unsigned long long)seed << 32);
  return uniform(&state);
}

double texture(const Params& params, double u, double w) {
  double su = u / params.texture_px, sw = w / params.texture_px;
  long iu = long(std::floor(su)), iw = long(std::floor(sw));
  double fu = su - iu, fw = sw - iw;
  double n = (1 - fu) * (1 - fw) * lattice(params.seed, iu, iw) + fu * (1 - fw) * lattice(params.seed, iu + 1, iw) +
             (1 - fu) * fw * lattice(params.seed, iu, iw + 1) + fu * fw * lattice(params.seed, iu + 1, iw + 1);
  double albedo = 1.0 + params.texture_contrast * (2.0 * n - 1.0);
  double du = u - params.glint_u, dw = w - params.glint_w;
  if (params.glint_radius > 0 && du * du + dw * dw <= params.glint_radius * params.glint_radius)
    albedo *= params.glint_gain;
  return std::max(0.0, albedo);
}

double target_range(const Params& params, double u, double w) {
  return params.range_m + params.tilt_x_m * u + params.tilt_y_m * w;
}

double correlation(const Params& params, double theta) {
  return (std::cos(theta) + params.harmonic * std::cos(3 * theta)) / (1.0 + std::fabs(params.harmonic));
}

void to_target(const Pose& pose, double x, double y, double* u, double* w) {
  double c = std::cos(pose.angle), s = std::sin(pose.angle);
  double dx = x - pose.cx, dy = y - pose.cy;
  *u = c * dx + s * dy;
  *w = -s * dx + c * dy;
}

void to_image(const Pose& pose, double u, double w, double* x, double* y) {
  double c = std::cos(pose.angle), s = std::sin(pose.angle);
  *x = pose.cx + c * u - s * w;
  *y = pose.cy + s * u + c * w;
}

bool split_words(const std::string& text, std::vector<std::string>* words) {
  std::istringstream stream(text);
  std::string word;
  words->clear();
  while (stream >> word) words->push_back(word);
  return !words->empty();
}

bool to_int(const std::string& text, int* value) {
  char* end = nullptr;
  long parsed = std::strtol(text.c_str(), &end, 0);
  if (text.empty() || *end != '\0') return false;
  *value = int(parsed);
  return true;
}

}  // namespace

// CONFIG
bool Config::load(const std::string& path, std::string* error) {
  path_ = path;
  std::ifstream file(path);
  if (!file) {
    *error = "cannot open " + path;
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equals = line.find('=');
    if (equals == std::string::npos) {
      *error = path + ":" + std::to_string(number) + ": expected key = value";
      return false;
    }
    std::string key = trim(line.substr(0, equals)), value = trim(line.substr(equals + 1));
    if (key.empty() || value.empty()) {
      *error = path + ":" + std::to_string(number) + ": empty key or value";
      return false;
    }
    values_.emplace(key, value);
  }
  return true;
}

bool Config::has(const std::string& key) const { return values_.count(key) != 0; }

double Config::number(const std::string& key, double fallback) {
  used_.insert(key);
  auto found = values_.find(key);
  if (found == values_.end()) return fallback;
  char* end = nullptr;
  double value = std::strtod(found->second.c_str(), &end);
  if (*end != '\0') {
    std::fprintf(stderr, "%s: %s is not a number\n", path_.c_str(), key.c_str());
    std::exit(2);
  }
  return value;
}

int Config::integer(const std::string& key, int fallback) {
  used_.insert(key);
  auto found = values_.find(key);
  if (found == values_.end()) return fallback;
  int value = 0;
  if (!to_int(found->second, &value)) {
    std::fprintf(stderr, "%s: %s is not an integer\n", path_.c_str(), key.c_str());
    std::exit(2);
  }
  return value;
}

std::string Config::text(const std::string& key, const std::string& fallback) {
  used_.insert(key);
  auto found = values_.find(key);
  return found == values_.end() ? fallback : found->second;
}

std::vector<std::string> Config::all(const std::string& key) {
  used_.insert(key);
  std::vector<std::string> out;
  auto range = values_.equal_range(key);
  for (auto it = range.first; it != range.second; ++it) out.push_back(it->second);
  return out;
}

std::vector<std::string> Config::unused() const {
  std::vector<std::string> out;
  for (const auto& entry : values_)
    if (!used_.count(entry.first) && entry.first.compare(0, 3, "tb_") != 0) out.push_back(entry.first);
  return out;
}

// PARAMETERS
bool parse_params(Config* config, Params* p, std::string* error) {
  p->rows = config->integer("rows", p->rows);
  p->frames = config->integer("frames", p->frames);
  p->seed = (unsigned long)config->integer("seed", int(p->seed));
  p->line_period_us = config->number("line_period_us", p->line_period_us);
  p->lead_in_us = config->number("lead_in_us", p->lead_in_us);
  p->tail_us = config->number("tail_us", p->tail_us);
  p->sensor_frame_start = config->integer("sensor_frame_start", p->sensor_frame_start);
  // A depth frame lasts 33.3 ms unless the case sets a shorter gap.
  p->subframe_gap_us = config->number("subframe_gap_us", 33333.333 / 8 - (p->rows + 1) * p->line_period_us);

  p->f1_mhz = config->number("f1_mhz", p->f1_mhz);
  p->f2_mhz = config->number("f2_mhz", p->f2_mhz);
  p->harmonic = config->number("harmonic", p->harmonic);
  p->contrast = config->number("contrast", p->contrast);
  p->ambient_e = config->number("ambient_e", p->ambient_e);
  p->sunlight_e = config->number("sunlight_e", p->sunlight_e);
  p->signal_e = config->number("signal_e", p->signal_e);
  p->gain_dn_per_e = config->number("gain_dn_per_e", p->gain_dn_per_e);
  p->black_dn = config->number("black_dn", p->black_dn);
  p->shot_noise = config->integer("shot_noise", p->shot_noise ? 1 : 0) != 0;

  p->center_x = config->number("target_x", p->center_x);
  p->center_y = config->number("target_y", p->center_y);
  p->width = config->number("target_width", p->width);
  p->height = config->number("target_height", p->height);
  p->angle_deg = config->number("target_angle_deg", p->angle_deg);
  p->boom_length = config->number("boom_length", p->boom_length);
  p->boom_width = config->number("boom_width", p->boom_width);
  p->range_m = config->number("target_range_m", p->range_m);
  p->tilt_x_m = config->number("tilt_x_m", p->tilt_x_m);
  p->tilt_y_m = config->number("tilt_y_m", p->tilt_y_m);
  p->texture_px = config->number("texture_px", p->texture_px);
  p->texture_contrast = config->number("texture_contrast", p->texture_contrast);
  p->glint_radius = config->number("glint_radius", p->glint_radius);
  p->glint_u = config->number("glint_u", p->glint_u);
  p->glint_w = config->number("glint_w", p->glint_w);
  p->glint_gain = config->number("glint_gain", p->glint_gain);
  p->motion_x = config->number("motion_x_px", p->motion_x);
  p->motion_y = config->number("motion_y_px", p->motion_y);
  p->rotation_deg = config->number("rotation_deg", p->rotation_deg);
  p->wiggle_table = config->text("wiggle_table", p->wiggle_table);

  tof::Registers& r = p->regs;
  r.sat_level = config->integer("sat_level", r.sat_level);
  int ishift = config->integer("ishift", r.ishift[0]);
  r.ishift.fill(ishift);
  r.tex_threshold = config->integer("tex_threshold", r.tex_threshold);
  r.ur1 = config->integer("ur1", r.ur1);
  r.ur2 = config->integer("ur2", r.ur2);
  r.n1 = config->integer("n1", r.n1);
  r.n2 = config->integer("n2", r.n2);
  r.w1 = config->integer("w1", r.w1);
  r.ashift = config->integer("ashift", r.ashift);
  r.eshift = config->integer("eshift", r.eshift);

  // range checks
  auto fail = [&](const std::string& message) {
    *error = config->path() + ": " + message;
    return false;
  };
  if (p->rows < 32 || p->rows > 480 || p->rows % 16) return fail("rows must be a multiple of 16 from 32 to 480");
  if (p->frames < 1) return fail("frames must be at least 1");
  if (p->line_period_us * 1000 < tof::kLineWords * kSlotNs - 1e-6) return fail("line period below 6.56 us");
  if (p->subframe_gap_us < 0) return fail("negative subframe gap");
  if (p->wiggle_table != "zero" && p->wiggle_table != "fit") return fail("wiggle_table is zero or fit");
  if (r.sat_level < 0 || r.sat_level > 4095 || ishift < 0 || ishift > 7 || r.tex_threshold < 0 ||
      r.tex_threshold >= (1 << 17) || r.n1 < 0 || r.n1 > 7 || r.n2 < 0 || r.n2 > 7 || r.w1 < 0 || r.w1 > 31 ||
      r.ashift < 0 || r.ashift > 15 || r.eshift < 0 || r.eshift > 15)
    return fail("register value out of range");

  // injected sensor errors
  std::vector<std::string> words;
  for (const std::string& text : config->all("line_error")) {
    LineError e;
    split_words(text, &words);
    if (words.size() < 4 || words.size() > 5 || !to_int(words[0], &e.frame) || !to_int(words[1], &e.subframe) ||
        !to_int(words[2], &e.row) || (words.size() == 5 && !to_int(words[4], &e.lane)))
      return fail("line_error = frame subframe row crc|code|row [lane]");
    e.kind = words[3];
    if (e.kind != "crc" && e.kind != "code" && e.kind != "row") return fail("line_error kind is crc, code or row");
    if (e.subframe < 0 || e.subframe > 7 || e.row < 0 || e.row >= p->rows || e.lane < 0 || e.lane > 7)
      return fail("line_error out of range");
    p->line_errors.push_back(e);
  }
  for (const std::string& text : config->all("header_error")) {
    HeaderError e;
    split_words(text, &words);
    if (words.size() != 2 || !to_int(words[0], &e.frame) || !to_int(words[1], &e.subframe) || e.subframe < 0 ||
        e.subframe > 7)
      return fail("header_error = frame subframe");
    p->header_errors.push_back(e);
  }

  // injected memory errors
  for (const std::string& text : config->all("fault")) {
    tof::Fault f;
    split_words(text, &words);
    bool good = words.size() >= 3 && (words[1] == "single" || words[1] == "double") && to_int(words[2], &f.frame);
    if (good) f.double_error = words[1] == "double";
    if (good && words[0] == "delay" && words.size() == 7) {
      f.memory = tof::FaultMemory::Delay;
      good = to_int(words[3], &f.subframe) && (words[4] == "a" || words[4] == "b") && to_int(words[5], &f.row) &&
             to_int(words[6], &f.col);
      f.tap = words[4] == "b";
    } else if (good && words[0] == "sdram" && words.size() == 6) {
      f.memory = tof::FaultMemory::Sdram;
      good = to_int(words[3], &f.subframe) && to_int(words[4], &f.row) && to_int(words[5], &f.col);
    } else if (good && words[0] == "wiggle" && words.size() == 5) {
      f.memory = tof::FaultMemory::Wiggle;
      good = (words[3] == "f1" || words[3] == "f2") && to_int(words[4], &f.entry);
      f.frequency = words[3] == "f2";
    } else {
      good = false;
    }
    if (!good || f.subframe < 0 || f.subframe > 7 || f.row < 0 || f.row >= p->rows || f.col < 0 ||
        f.col >= tof::kWidth || f.entry < 0 || f.entry > 255)
      return fail("bad fault: " + text);
    p->faults.push_back(f);
  }

  // host writes between frames, as the testbench's RMAP script makes them
  std::map<int, std::vector<std::pair<std::string, int>>> changes;
  for (const std::string& text : config->all("frame_register")) {
    int frame = 0, value = 0;
    split_words(text, &words);
    if (words.size() != 3 || !to_int(words[0], &frame) || !to_int(words[2], &value) || frame < 0)
      return fail("frame_register = frame name value");
    changes[frame].push_back({words[1], value});
  }
  tof::Registers running = p->regs;
  for (const auto& [frame, list] : changes) {
    for (const auto& [name, value] : list) {
      tof::Registers& c = running;
      if (name == "sat_level") c.sat_level = value;
      else if (name == "ishift") c.ishift.fill(value);
      else if (name == "tex_threshold") c.tex_threshold = value;
      else if (name == "ur1") c.ur1 = value;
      else if (name == "ur2") c.ur2 = value;
      else if (name == "n1") c.n1 = value;
      else if (name == "n2") c.n2 = value;
      else if (name == "w1") c.w1 = value;
      else if (name == "ashift") c.ashift = value;
      else if (name == "eshift") c.eshift = value;
      else if (name == "tap_bank") c.tap_bank = value & 1;
      else if (name == "wig_bank") c.wig_bank = value & 1;
      else return fail("frame_register names no register: " + name);
    }
    p->register_changes.push_back({frame, running});
  }
  for (const std::string& text : config->all("table_write")) {
    tof::TableWrite w;
    split_words(text, &words);
    bool good = words.size() >= 2 && to_int(words[0], &w.frame) && w.frame >= 0;
    if (good && words[1] == "tap" && words.size() == 7) {
      good = to_int(words[2], &w.bank) && to_int(words[3], &w.table) && to_int(words[4], &w.tap) &&
             to_int(words[5], &w.column) && to_int(words[6], &w.value) && w.table >= 0 && w.table <= 1 &&
             w.tap >= 0 && w.tap <= 1 && w.column >= 0 && w.column < tof::kWidth;
    } else if (good && words[1] == "wiggle" && words.size() == 6) {
      w.wiggle = true;
      good = to_int(words[2], &w.bank) && (words[3] == "f1" || words[3] == "f2") && to_int(words[4], &w.entry) &&
             to_int(words[5], &w.value) && w.entry >= 0 && w.entry <= 255;
      w.frequency = words[3] == "f2";
    } else {
      good = false;
    }
    if (!good || w.bank < 0 || w.bank > 1) return fail("bad table_write: " + text);
    p->table_writes.push_back(w);
  }
  return true;
}

// RENDERING
Pose pose_at(const Params& params, int global_subframe) {
  return Pose{params.center_x + global_subframe * params.motion_x, params.center_y + global_subframe * params.motion_y,
              (params.angle_deg + global_subframe * params.rotation_deg) * kPi / 180.0};
}

bool inside_target(const Params& params, double u, double w) {
  double half_w = params.width / 2, half_h = params.height / 2;
  if (std::fabs(u) <= half_w && std::fabs(w) <= half_h) return true;
  return params.boom_length > 0 && u >= half_w && u <= half_w + params.boom_length &&
         std::fabs(w) <= params.boom_width / 2;
}

void render_subframe(const Params& params, int global_subframe, int subframe, unsigned long long* rng,
                     tof::Plane* tap_a, tof::Plane* tap_b) {
  const int rows = params.rows;
  *tap_a = tof::Plane(tof::kWidth, rows);
  *tap_b = tof::Plane(tof::kWidth, rows);
  Pose pose = pose_at(params, global_subframe);
  double frequency = (subframe < 4 ? params.f1_mhz : params.f2_mhz) * 1e6;
  double step = (subframe % 4) * kPi / 2;
  double reach = std::hypot(params.width / 2 + params.boom_length, std::max(params.height, params.boom_width) / 2) + 2;

  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < tof::kWidth; ++x) {
      double ambient = params.ambient_e, signal = 0, modulation = 0;
      if (std::fabs(x - pose.cx) <= reach && std::fabs(y - pose.cy) <= reach) {
        for (int sy = 0; sy < kSamples; ++sy) {
          for (int sx = 0; sx < kSamples; ++sx) {
            double u, w;
            to_target(pose, x - 0.5 + (sx + 0.5) / kSamples, y - 0.5 + (sy + 0.5) / kSamples, &u, &w);
            if (!inside_target(params, u, w)) continue;
            double albedo = texture(params, u, w) / (kSamples * kSamples);
            double phase = 4 * kPi * frequency * target_range(params, u, w) / kLight;
            ambient += params.sunlight_e * albedo;
            signal += params.signal_e * albedo;
            modulation += params.signal_e * albedo * params.contrast * correlation(params, phase - step);
          }
        }
      }
      double electrons[2] = {ambient / 2 + (signal + modulation) / 2, ambient / 2 + (signal - modulation) / 2};
      int values[2];
      for (int t = 0; t < 2; ++t) {
        double e = electrons[t];
        if (params.shot_noise) e += std::sqrt(std::max(e, 0.0)) * gaussian(rng);
        double dn = std::floor(e * params.gain_dn_per_e + params.black_dn + 0.5);
        values[t] = int(std::min(4094.0, std::max(0.0, dn)));
      }
      tap_a->at(y, x) = values[0];
      tap_b->at(y, x) = values[1];
    }
  }
}

// GROUND TRUTH
Truth frame_truth(const Params& params, int frame) {
  Truth truth;
  const int rows = params.rows;
  truth.pixel_class.assign(size_t(rows) * tof::kWidth, kBackground);
  truth.range_m.assign(size_t(rows) * tof::kWidth, 0.0);
  Pose pose = pose_at(params, frame * tof::kSubframes);
  for (int y = 0; y < rows; ++y) {
    for (int x = 0; x < tof::kWidth; ++x) {
      double u, w;
      to_target(pose, x, y, &u, &w);
      if (!inside_target(params, u, w)) continue;
      // silhouette, any point within 2 pixels outside the target
      bool near_edge = false;
      for (double radius : {1.0, 1.5, 2.0}) {
        for (int n = 0; n < 16 && !near_edge; ++n) {
          double a = n * kPi / 8;
          double pu, pw;
          to_target(pose, x + radius * std::cos(a), y + radius * std::sin(a), &pu, &pw);
          near_edge = !inside_target(params, pu, pw);
        }
      }
      size_t index = size_t(y) * tof::kWidth + x;
      truth.pixel_class[index] = near_edge ? kSilhouette : kInterior;
      truth.range_m[index] = target_range(params, u, w);
    }
  }
  return truth;
}

void true_motion(const Params& params, int frame, int subframe, double x, double y, double* vx, double* vy) {
  Pose reference = pose_at(params, frame * tof::kSubframes);
  Pose current = pose_at(params, frame * tof::kSubframes + subframe);
  double u, w, cx, cy;
  to_target(reference, x, y, &u, &w);
  to_image(current, u, w, &cx, &cy);
  *vx = cx - x;
  *vy = cy - y;
}

bool block_inside(const Params& params, int frame, int subframe, int bi, int bj) {
  for (int g : {0, subframe}) {
    Pose pose = pose_at(params, frame * tof::kSubframes + g);
    for (int w = -2; w < tof::kBlock + 2; ++w) {
      for (int u = -2; u < tof::kBlock + 2; ++u) {
        double tu, tw;
        to_target(pose, bi * tof::kBlock + u, bj * tof::kBlock + w, &tu, &tw);
        if (!inside_target(params, tu, tw)) return false;
      }
    }
  }
  return true;
}

// LANES
namespace {

void push_idle(tof::LaneStream* stream, long slots) {
  if (slots <= 0) return;
  tof::LaneRecord record;
  record.idle = true;
  record.count = slots;
  stream->push_back(record);
}

void push_line(tof::LaneStream* stream, uint16_t code, std::array<std::array<uint16_t, 160>, 8> payload,
               const LineError* error) {
  std::array<uint16_t, tof::kLanes> codes;
  codes.fill(code);
  std::array<uint16_t, tof::kLanes> crcs;
  for (int lane = 0; lane < tof::kLanes; ++lane) crcs[lane] = tof::crc12_words(payload[lane].data(), 160);

  // Corrupt after the CRC is formed, so only the named fault is seen.
  if (error && error->kind == "crc") {
    uint16_t& word = payload[error->lane][5];
    uint16_t mask = (word ^ 0x010) == 0xFFF ? 0x020 : 0x010;
    word ^= mask;
  } else if (error && error->kind == "code") {
    codes.fill(uint16_t((6 << 9) | (code & 0x1FF)));
  } else if (error && error->kind == "row") {
    codes.fill(uint16_t((code & 0xE00) | ((code + 1) & 0x1FF)));
  }

  tof::LaneRecord record;
  record.words.fill(tof::kSync0);
  stream->push_back(record);
  record.words.fill(tof::kSync1);
  stream->push_back(record);
  record.words = codes;
  stream->push_back(record);
  for (int n = 0; n < 160; ++n) {
    for (int lane = 0; lane < tof::kLanes; ++lane) record.words[lane] = payload[lane][n];
    stream->push_back(record);
  }
  record.words = crcs;
  stream->push_back(record);
}

long slots(double microseconds) { return std::lround(microseconds * 1000.0 / kSlotNs); }

}  // namespace

tof::LaneStream build_lanes(const Params& params) {
  tof::LaneStream stream;
  unsigned long long rng = 0x5EED0000ull + params.seed;
  long line_gap = slots(params.line_period_us) - tof::kLineWords;
  push_idle(&stream, slots(params.lead_in_us));

  for (int frame = 0; frame < params.frames; ++frame) {
    for (int k = 0; k < tof::kSubframes; ++k) {
      tof::Plane tap_a, tap_b;
      render_subframe(params, frame * tof::kSubframes + k, k, &rng, &tap_a, &tap_b);

      // header line
      std::array<std::array<uint16_t, 160>, 8> header{};
      for (auto& lane : header) {
        lane[0] = uint16_t(k);
        lane[1] = uint16_t((params.sensor_frame_start + frame) & 0xFFF);
      }
      LineError header_fault;
      const LineError* header_error = nullptr;
      for (const HeaderError& e : params.header_errors) {
        if (e.frame == frame && e.subframe == k) {
          header_fault.kind = "crc";
          header_error = &header_fault;
        }
      }
      push_line(&stream, uint16_t(tof::kLineHeader << 9), header, header_error);
      push_idle(&stream, line_gap);

      // image lines
      std::vector<int> row_a(tof::kWidth), row_b(tof::kWidth);
      for (int y = 0; y < params.rows; ++y) {
        for (int x = 0; x < tof::kWidth; ++x) {
          row_a[x] = tap_a.at(y, x);
          row_b[x] = tap_b.at(y, x);
        }
        const LineError* error = nullptr;
        for (const LineError& e : params.line_errors)
          if (e.frame == frame && e.subframe == k && e.row == y) error = &e;
        push_line(&stream, uint16_t((tof::kLineImage << 9) | y), tof::pack_line(row_a, row_b), error);
        push_idle(&stream, line_gap);
      }
      push_idle(&stream, slots(params.subframe_gap_us));
    }
  }
  push_idle(&stream, slots(params.tail_us));
  return stream;
}

// WIGGLING TABLES
tof::WiggleTables wiggle_tables(const Params& params) {
  tof::WiggleTables tables;
  for (int bank = 0; bank < 2; ++bank)
    for (int f = 0; f < 2; ++f)
      for (int n = 0; n < tof::kTableEntries; ++n) tables.set(bank, f, n, 0);
  if (params.wiggle_table == "zero") return tables;

  // Measured phase against true phase, inverted by interpolation at each table phase.
  const int steps = 65536;
  std::vector<double> measured(steps + 1), error(steps + 1);
  for (int s = 0; s <= steps; ++s) {
    double phase = 2 * kPi * s / steps;
    double i = correlation(params, phase) - correlation(params, phase - kPi);
    double q = correlation(params, phase - kPi / 2) - correlation(params, phase - 3 * kPi / 2);
    double m = std::atan2(q, i);
    double e = std::remainder(m - phase, 2 * kPi);
    measured[s] = phase + e;
    error[s] = e;
  }
  for (int n = 0; n < tof::kTableEntries; ++n) {
    double target = 2 * kPi * n / tof::kTableEntries;
    double value = 0;
    for (int s = 0; s < steps; ++s) {
      double a = measured[s], b = measured[s + 1];
      double t = target;
      if (t < a && n == 0) t += 2 * kPi;
      if (a <= t && t < b) {
        double fraction = (t - a) / (b - a);
        value = error[s] + fraction * (error[s + 1] - error[s]);
        break;
      }
    }
    int lsb = int(std::lround(value * 65536 / (2 * kPi)));
    for (int bank = 0; bank < 2; ++bank)
      for (int f = 0; f < 2; ++f) tables.set(bank, f, n, lsb);
  }
  return tables;
}

tof::PipelineOptions pipeline_options(const Params& params) {
  tof::PipelineOptions options;
  options.rows = params.rows;
  options.regs = params.regs;
  options.wiggle = wiggle_tables(params);
  options.faults = params.faults;
  options.register_changes = params.register_changes;
  options.table_writes = params.table_writes;
  return options;
}

}  // namespace scene
