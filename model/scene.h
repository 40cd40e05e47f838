// Synthetic docking scenes and their sensor lane streams.
#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "tof_model.h"

namespace scene {

// KEY = VALUE FILE
class Config {
 public:
  bool load(const std::string& path, std::string* error);
  bool has(const std::string& key) const;
  double number(const std::string& key, double fallback);
  int integer(const std::string& key, int fallback);
  std::string text(const std::string& key, const std::string& fallback);
  std::vector<std::string> all(const std::string& key);  // repeated keys
  std::vector<std::string> unused() const;               // keys no reader asked for
  const std::string& path() const { return path_; }

 private:
  std::string path_;
  std::multimap<std::string, std::string> values_;
  std::set<std::string> used_;
};

struct LineError {
  int frame = 0, subframe = 0, row = 0, lane = 0;
  std::string kind;  // crc, code, row
};
struct HeaderError {
  int frame = 0, subframe = 0;
};

struct Params {
  int rows = 64;
  int frames = 1;
  unsigned long seed = 1;

  // timing, 40 ns word slots
  double line_period_us = 6.56;
  double subframe_gap_us = 0;
  double lead_in_us = 50;
  double tail_us = 100;
  int sensor_frame_start = 0;

  // modulation and light
  double f1_mhz = 20, f2_mhz = 15;
  double harmonic = 0.0;  // third harmonic of the correlation, relative
  double contrast = 0.8;
  double ambient_e = 200;
  double sunlight_e = 300;
  double signal_e = 2000;
  double gain_dn_per_e = 1.0;
  double black_dn = 0;
  bool shot_noise = true;

  // target, pixels and metres
  double center_x = 320, center_y = 240;
  double width = 200, height = 120;
  double angle_deg = 0;
  double boom_length = 0, boom_width = 0;
  double range_m = 12.0;
  double tilt_x_m = 0, tilt_y_m = 0;  // per pixel of target coordinates
  double texture_px = 4;
  double texture_contrast = 0.6;
  double glint_radius = 0, glint_u = 0, glint_w = 0, glint_gain = 6;

  // motion per subframe
  double motion_x = 0, motion_y = 0, rotation_deg = 0;

  std::string wiggle_table = "zero";  // zero or fit
  tof::Registers regs;
  std::vector<LineError> line_errors;
  std::vector<HeaderError> header_errors;
  std::vector<tof::Fault> faults;
  std::vector<tof::RegisterChange> register_changes;
  std::vector<tof::TableWrite> table_writes;
};

bool parse_params(Config* config, Params* params, std::string* error);

// RENDERING
struct Pose {
  double cx, cy, angle;  // angle in radians
};
Pose pose_at(const Params& params, int global_subframe);
bool inside_target(const Params& params, double u, double w);
void render_subframe(const Params& params, int global_subframe, int subframe, unsigned long long* rng,
                     tof::Plane* tap_a, tof::Plane* tap_b);

// GROUND TRUTH ON THE SUBFRAME-0 GRID
enum PixelClass { kBackground = 0, kSilhouette = 1, kInterior = 2 };
struct Truth {
  std::vector<int> pixel_class;  // H x W
  std::vector<double> range_m;   // H x W, target range at the pixel centre
};
Truth frame_truth(const Params& params, int frame);
// true displacement from subframe 0 to subframe k at a point, pixels
void true_motion(const Params& params, int frame, int subframe, double x, double y, double* vx, double* vy);
bool block_inside(const Params& params, int frame, int subframe, int bi, int bj);

// LANES AND TABLES
tof::LaneStream build_lanes(const Params& params);
tof::WiggleTables wiggle_tables(const Params& params);
tof::PipelineOptions pipeline_options(const Params& params);

}  // namespace scene
