#pragma once

#include <string>
#include <vector>

#include "liberty.h"
#include "select.h"
#include "site.h"

namespace sdp {

// the buffer or delay cell that hold repair stands to insert
struct HoldCell {
  bool found = false;
  std::string name;
  double fastDelay = 0, slowDelay = 0;  // ps
  int sites = 0;
};

HoldCell findHoldCell(const SiteModel& sites, const Liberty& liberty);

// sites kept free right of each instance for the hold cells of the macro
// inputs that it drives, 0 where it drives none short at the start
std::vector<int> holdReserve(const SiteModel& sites, const Liberty& liberty,
                             const Settings& settings);

}  // namespace sdp
