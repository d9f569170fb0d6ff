#pragma once

#include <string>
#include <vector>

#include "extract.h"
#include "snapshot.h"

namespace sdp {

struct Settings {
  double candidateFraction = 0.05;
  double paddingFraction = 0.20;
  int maxTrials = 40;
  int minWidth = 4;
  double minRegularity = 0.6;
  int coneDepth = 12;
  int searchRows = 40;
  int searchSites = 400;
  bool wireGuard = false;
  bool gridArrays = false;  // array_method grid
  double wireShare = 0.10;
  int trackMargin = 4;
  bool packedShape = false;
  bool sliceTiers = true;
  bool holdReserve = true;
};

// reads the settings from the snapshot's param records
Settings readSettings(const Snapshot& snapshot);

enum class LeftReason { None, NotCritical, Irregular, Narrow, NoFit, SharedCell, WireLonger };

const char* leftReasonName(LeftReason reason);

// figures of one datapath, slacks in ps
struct DatapathTiming {
  double wns = 0;
  int scene = -1;
  double period = 0;  // capturing clock of the worst scene, 0 when unknown
  double tns = 0;     // negative endpoint slack summed over slow scenes
  double share = 0;   // of the design's slow-corner TNS
  bool critical = false;
  std::vector<int> cells;  // slice, shared and member register cells
};

struct Selection {
  std::vector<DatapathTiming> timing;  // by position in Extraction::datapaths
  std::vector<LeftReason> reason;      // why a datapath is not tried
  // lanes of one structure per group, groups in the order to try
  std::vector<std::vector<int>> groups;
};

Selection selectCandidates(const Snapshot& snapshot, const Extraction& extraction,
                           const Settings& settings);

std::string formatNumber(double value, int decimals);

}  // namespace sdp
