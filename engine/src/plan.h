#pragma once

#include <ostream>
#include <string>
#include <vector>

#include "extract.h"
#include "place.h"
#include "select.h"
#include "site.h"

namespace sdp {

struct Trial {
  int id = 0;
  double cost = 0;
  std::vector<int> arrays;  // positions in Plan::arrays
  std::vector<PlacedCell> displaced;
};

struct LeftCell {
  int inst = -1;
  int datapath = 0;  // position in Extraction::datapaths
  LeftReason reason = LeftReason::None;
  std::string figure;
};

struct Plan {
  Selection selection;
  std::vector<int> candidates;  // datapath positions, in the order to try
  std::vector<ArrayPlan> arrays;
  std::vector<Trial> trials;
  std::vector<LeftCell> left;
};

Plan makePlan(const SiteModel& sites, const Extraction& extraction, const Settings& settings);

void writePlan(std::ostream& out, const SiteModel& sites, const Extraction& extraction,
               const Plan& plan);

}  // namespace sdp
