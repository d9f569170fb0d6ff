#pragma once

#include <cstdint>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "extract.h"
#include "select.h"
#include "site.h"

namespace sdp {

struct PlacedCell {
  int inst = -1;
  Coord x = 0, y = 0;
  Orient orient = Orient::N;
};

// cell and padding sites of one row of an array, [siteLo, siteHi)
struct SiteRun {
  int row = 0;
  int siteLo = 0, siteHi = 0;
};

// bits of an array that lie in one band, in bit order
struct ArrayPart {
  int band = 0;
  Rect box;
  int bitLo = 0, bitHi = 0;
};

struct ArrayPlan {
  int number = 0;    // written as a<number>
  int datapath = 0;  // position in Extraction::datapaths
  int band = 0;
  Rect box;
  bool rowsAxis = true;
  int pitchNum = 1, pitchDen = 1;
  bool packed = false;   // the packed shape, written with axis packed
  bool mirrorY = false;  // about a vertical edge
  bool mirrorX = false;  // about a row boundary
  double cost = 0;       // um
  int paddingSites = 0;
  std::vector<PlacedCell> cells;
  std::vector<SiteRun> runs;
  std::vector<ArrayPart> parts;
};

struct LaneResult {
  int datapath = 0;
  bool placed = false;
  int widestBand = 0;          // sites, for no_fit
  std::vector<int> unplaceable;  // datapath cells that no array can take
  ArrayPlan array;
  // derived arrays: weighted wire in um on the array and at global placement
  bool derived = false;
  bool wireLonger = false;
  double wireDerived = 0, wireGlobal = 0;
};

// clock, reset, supply, control and high-fanout nets, which neither steer an
// array nor carry its slices
std::vector<bool> quietNets(const Snapshot& snapshot, const Extraction& extraction);

class Placer {
 public:
  Placer(const SiteModel& sites, const Extraction& extraction, const Selection& selection,
         const Settings& settings, const std::vector<int>& holdSites = {});

  // plans every lane of one structure against the current state; placed
  // lanes hold their sites until the trial is undone
  std::vector<LaneResult> placeGroup(const std::vector<int>& lanes);

  // legal sites for the cells that one trial's arrays push out
  std::vector<PlacedCell> displace(const std::vector<const ArrayPlan*>& arrays);

  // a trial's arrays and displaced cells are held from beginTrial until
  // undoTrial releases them or keepTrial makes them permanent
  void beginTrial();
  void keepTrial();
  void undoTrial();

  bool inArray(int inst) const { return arrayOf_[inst] >= 0; }

 private:
  struct LaneCell {
    int inst;
    int master;
    int width;
    int pad;
    int stage;
  };
  struct Lane {
    int datapath = 0;
    std::vector<std::vector<LaneCell>> bits;
    std::vector<int> unplaceable;
    int cellCount = 0;
    int anchor = -1;
    bool rowsAxis = true;
    char edge = 0;
    bool source = true;
    bool descending = false;
    std::vector<double> pin;  // along the bit axis, NaN where unknown
    double pinPitch = 0;
    Coord edgeCoord = 0;
    double centroidX = 0, centroidY = 0;
  };
  struct Layout;
  struct Candidate;

  // derived arrays
  struct Track {
    int band;
    int row, rowHi;       // the row, or the rows of a site column
    int siteLo, siteHi;   // the sites of a row, or the column [siteLo, siteLo + 1)
    int usable;
  };
  // whole tracks, or strips of stripRows rows cut into sub-tracks along the
  // row and taken in serpentine order
  struct Shape {
    int stripRows = 0;
    bool leftFirst = true;
    int widest = 0;  // padded sites of the widest slice
    int tiers = 1;   // bits along the row: tiers of rows, and the one to form
    int tier = 0;
  };
  struct Segment {
    int row;
    int siteLo, siteHi;
    int usable;
  };
  struct SliceFit {
    std::vector<Segment> segments;
    std::vector<PlacedCell> cells;
    std::vector<SiteRun> runs;
    int padding = 0;
  };
  std::vector<LaneResult> placeDerived(const std::vector<int>& lanes);
  bool deriveLane(const Lane& lane, const std::vector<std::vector<Track>>* image, bool mirrored,
                  LaneResult& result, std::vector<std::vector<Track>>& sliceTracks);
  bool packLane(const Lane& lane, ArrayPlan& array, double& wire) const;
  std::vector<Track> formTracks(const Lane& lane, int widen, bool descending,
                                const Shape& shape) const;
  bool usableSite(int row, int site) const {
    return sites_.state(row, site) == SiteState::Free && taken_[row][site] < 2;
  }
  std::vector<Segment> segmentsOf(const std::vector<Track>& tracks, int first, int count) const;
  bool fitSlice(const std::vector<LaneCell>& cells, const std::vector<Segment>& segments,
                const std::vector<Coord>* targetX, bool mirrored, SliceFit* fit) const;
  std::vector<Coord> netTargets(const std::vector<LaneCell>& cells,
                                const std::vector<PlacedCell>& placed) const;
  int fitFrom(const Segment& segment, const LaneCell& cell, int from, Orient orient,
              int* padEnd) const;
  int paddingEnd(int row, int from, int pad, int limit) const;
  void laneWire(const std::vector<PlacedCell>& cells, double& derived, double& global) const;
  void commitDerived(ArrayPlan& array);
  bool mirrorImage(int from, int to, const std::vector<std::vector<Track>>& tracks,
                   std::vector<std::vector<Track>>& image, bool& aboutY) const;

  Lane prepareLane(int datapath) const;
  void anchorLane(Lane& lane) const;
  std::vector<Layout> layouts(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                              int searchRows, int searchSites) const;
  void buildRowsAxis(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                     Layout& layout) const;
  void buildSitesAxis(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                      Layout& layout) const;
  std::vector<Layout> compactLayouts(const Lane& lane, int searchRows, int searchSites) const;
  void buildCompact(const Lane& lane, int rows, double density, int dirY, Layout& layout) const;
  double localDensity(const Lane& lane, int rows, int length) const;
  void buildCluster(const Lane& lane, int rows, double density, Layout& layout) const;
  void finishLayout(const Lane& lane, Layout& layout) const;
  static int columnPlan(const std::vector<std::vector<int>>& planWidth, int num, int den,
                        std::vector<std::vector<std::pair<int, int>>>& plan);
  std::vector<std::pair<int, int>> freePitches(const Lane& lane,
                                               const std::vector<std::vector<int>>& planWidth,
                                               int searchRows, int searchSites) const;
  static std::vector<int> pinTargets(const Lane& lane, double origin, double slot, double half,
                                     std::vector<double>& target);
  double cost(const Layout& layout, int shiftRow, int shiftSite, double* wireOnly = nullptr) const;
  bool searchWindow(const Lane& lane, const std::vector<Layout>& options, int searchRows,
                    int searchSites, bool alignedOnly,
                    std::set<std::tuple<int, int, int>>& failed, LaneResult& result);
  bool searchGrowing(const Lane& lane, const std::vector<std::vector<int>>& planWidth,
                     LaneResult& result);
  bool legalize(const Layout& layout, int shiftRow, int shiftSite, ArrayPlan& array);
  bool siteTaken(int row, int site) const;
  bool cellFree(int master, int row, int site, Orient orient) const;
  void commit(ArrayPlan& array);
  void holdCells(const ArrayPlan& array);
  void adoptShared(int datapath, ArrayPlan& array);
  bool findSite(int inst, PlacedCell& placed) const;
  Coord pinX(int inst, const std::string& pin, Coord& y) const;
  bool termPoint(const Term& term, Coord& x, Coord& y) const;

  const SiteModel& sites_;
  const Snapshot& snapshot_;
  const Extraction& extraction_;
  const Selection& selection_;
  const Settings& settings_;

  // padding sites of a cell, the hold reserve included
  int paddingOf(int inst, int width) const;

  std::vector<int> holdSites_;
  std::vector<int> arrayOf_;
  std::vector<int> owners_;  // datapaths that hold each cell
  std::vector<Coord> centerX_, centerY_;
  std::vector<double> weight_;  // 1 to 10 by slow-corner slack through the cell
  std::vector<std::vector<int>> instNets_;
  std::vector<bool> quietNet_;
  std::vector<Rect> boxes_;
  int arrays_ = 0;

  // 0 free, 1 inside an array box, 2 array cell or padding, 3 displaced cell
  std::vector<std::vector<uint8_t>> taken_;
  std::vector<std::vector<uint32_t>> stamp_;
  uint32_t attempt_ = 0;

  // movable cells by global placement, per row, sorted by x0
  struct Resident {
    Coord x0, x1;
    int inst;
  };
  std::vector<std::vector<Resident>> residents_;
  Coord widestResident_ = 0;
  std::vector<int> laneMark_;
  int laneStamp_ = 0;

  std::vector<int> displacedAt_;  // index into placedDisplaced_, or -1
  std::vector<PlacedCell> placedDisplaced_;

  struct Saved {
    std::vector<std::vector<uint8_t>> taken;
    std::vector<int> arrayOf;
    std::vector<Coord> centerX, centerY;
    size_t boxes = 0;
    std::vector<int> displacedAt;
    size_t placedDisplaced = 0;
  };
  bool trialOpen_ = false;
  Saved saved_;
};

}  // namespace sdp
