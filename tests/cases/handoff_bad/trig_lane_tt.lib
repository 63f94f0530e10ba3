library (trig_lane_tt) {
}
