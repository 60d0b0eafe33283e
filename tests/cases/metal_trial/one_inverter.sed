# the loads of the spliced net read the first spare inverter alone, which inverts them
/\.Y(spare_[0-9]*_[0-9]*_splice1)/!s/(\(spare_[0-9]*_[0-9]*\)_splice1)/(\1_splice0)/
