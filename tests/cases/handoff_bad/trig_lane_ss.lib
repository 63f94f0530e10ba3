library (trig_lane_ss) {
}
