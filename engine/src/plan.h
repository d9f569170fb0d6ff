#pragma once

#include <memory>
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
  std::vector<int> arrays;  // positions in the arrays of the plan or structure
  std::vector<PlacedCell> displaced;
};

struct LeftCell {
  int inst = -1;
  int datapath = 0;  // position in Extraction::datapaths
  LeftReason reason = LeftReason::None;
  std::string figure;
};

// weighted wire of a derived lane, um
struct WireFigure {
  int datapath = 0;
  double derived = 0, global = 0;
};

// the answer for one candidate structure
struct StructurePlan {
  bool hasTrial = false;
  Trial trial;
  std::vector<ArrayPlan> arrays;
  std::vector<WireFigure> wires;
  std::vector<LeftCell> left;
};

struct Plan {
  Selection selection;
  std::vector<int> candidates;  // datapath positions, in the order to try
  std::vector<LeftCell> untried;  // left records of the prologue
  std::vector<StructurePlan> structures;

  // the same, gathered over all structures
  std::vector<ArrayPlan> arrays;
  std::vector<Trial> trials;
  std::vector<LeftCell> left;
  std::vector<WireFigure> wires;
};

// Plans the candidate structures one at a time against the current state.
// A structure whose answer has a trial must be kept or undone before the
// next one is planned.
class Planner {
 public:
  // holdSites: the hold reserve of each instance in sites, or empty for none
  Planner(const SiteModel& sites, const Extraction& extraction, const Settings& settings,
          const std::vector<int>& holdSites = {});
  ~Planner();

  const Selection& selection() const { return selection_; }
  const std::vector<int>& candidates() const { return candidates_; }
  const std::vector<LeftCell>& untried() const { return untried_; }

  bool done() const;
  bool pending() const { return pending_; }
  StructurePlan next();
  void keep();
  void undo();

  void writePrologue(std::ostream& out) const;
  void writeStructure(std::ostream& out, const StructurePlan& structure) const;

 private:
  void leaveLane(const LaneResult& result, StructurePlan& structure) const;

  const SiteModel& sites_;
  const Extraction& extraction_;
  const Settings& settings_;
  Selection selection_;
  std::unique_ptr<Placer> placer_;
  std::vector<int> candidates_;
  std::vector<LeftCell> untried_;
  std::vector<std::vector<int>> spans_;  // bits spanned by each shared cell, by datapath
  size_t group_ = 0;
  int trials_ = 0;
  bool pending_ = false;
};

// a session that keeps every trial
Plan makePlan(const SiteModel& sites, const Extraction& extraction, const Settings& settings,
              const std::vector<int>& holdSites = {});

void writePlan(std::ostream& out, const SiteModel& sites, const Extraction& extraction,
               const Plan& plan);

}  // namespace sdp
