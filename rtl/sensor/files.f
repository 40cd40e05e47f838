rtl/sensor/sensor_lane_pkg.sv
rtl/sensor/sensor_eye_search.sv
rtl/sensor/sensor_lane_copy.sv
rtl/sensor/sensor_lane.sv
rtl/sensor/sensor_train_copy.sv
rtl/sensor/sensor_deframe.sv
rtl/sensor/sensor_unpack.sv
rtl/sensor/sensor_datapath.sv
rtl/sensor/sensor_rx.sv
