#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "error.h"
#include "expect.h"
#include "extract.h"
#include "plan.h"
#include "select.h"
#include "site.h"
#include "snapshot.h"

using namespace sdp;

namespace {

// ASAP7 figures at 1000 units per micron
constexpr Coord siteWidth = 54, rowHeight = 270, coreX = 1080, coreY = 1080;
constexpr int rowCount = 120, rowSites = 1500;

Master master(const std::string& name, const std::string& cls, Coord width, Coord height) {
  Master m;
  m.name = name;
  m.masterClass = cls;
  m.width = width;
  m.height = height;
  m.symmetry = "X+Y";
  m.site = cls == "BLOCK" ? "-" : "core";
  return m;
}

void addPin(Master& m, const std::string& name, Direction direction, Rect shape) {
  MasterPin pin;
  pin.name = name;
  pin.direction = direction;
  pin.use = "signal";
  pin.shapes.push_back({"M1", shape});
  m.pinIndex[name] = static_cast<int>(m.pins.size());
  m.pins.push_back(pin);
}

void addInst(Snapshot& s, const std::string& name, const std::string& masterName, Coord x,
             Coord y, Orient orient, Status status) {
  Inst inst;
  inst.name = name;
  inst.master = s.masterIndex.at(masterName);
  inst.x = x;
  inst.y = y;
  inst.orient = orient;
  inst.status = status;
  s.instIndex[name] = static_cast<int>(s.insts.size());
  s.insts.push_back(inst);
}

void addNet(Snapshot& s, const std::string& name, std::vector<std::pair<std::string, std::string>> pins) {
  Net net;
  net.name = name;
  net.sigType = "signal";
  for (auto& [inst, pin] : pins) net.terms.push_back({s.instIndex.at(inst), pin, -1});
  s.netIndex[name] = static_cast<int>(s.nets.size());
  s.nets.push_back(net);
}

// a critical register input at the slow corner
void addEndpoint(Snapshot& s, const std::string& inst) {
  EndpointSlack slack;
  slack.scene = 0;
  slack.inst = s.instIndex.at(inst);
  slack.pin = "D";
  slack.setup = -40;
  slack.hold = 5;
  slack.clock = "clk";
  s.endpoints.push_back(slack);
}

// rows alternating N and FS, taps 25 um apart alternating between them, and
// optionally a 256x32 SRAM whose read pins lie 0.528 um apart on its left edge
Snapshot design(bool withMacro, Coord macroShift) {
  Snapshot s;
  s.design = "unit";
  s.digest = std::string(64, 'a');
  s.units = 1000;
  s.grid = 1;
  s.die = {0, 0, 2 * coreX + rowSites * siteWidth, 2 * coreY + rowCount * rowHeight};
  s.layers = {{"M1", 0, "routing"}, {"V1", 1, "cut"}, {"M2", 2, "routing"}};
  for (const Layer& layer : s.layers) s.layerIndex[layer.name] = layer.index;
  s.sites.push_back({"core", siteWidth, rowHeight, "CORE", "Y"});
  for (int r = 0; r < rowCount; ++r) {
    Row row;
    row.name = "ROW_" + std::to_string(r);
    row.site = "core";
    row.x = coreX;
    row.y = coreY + r * rowHeight;
    row.orient = r % 2 ? Orient::FS : Orient::N;
    row.orientText = r % 2 ? "FS" : "N";
    row.count = rowSites;
    row.step = siteWidth;
    s.rows.push_back(row);
  }

  std::vector<Master> masters = {master("TAP", "CORE_WELLTAP", 108, rowHeight),
                                 master("INV", "CORE", 162, rowHeight),
                                 master("DFF", "CORE", 1080, rowHeight)};
  addPin(masters[1], "A", Direction::Input, {36, 70, 54, 200});
  addPin(masters[1], "Y", Direction::Output, {108, 70, 126, 200});
  addPin(masters[2], "D", Direction::Input, {36, 70, 54, 200});
  addPin(masters[2], "QN", Direction::Output, {900, 70, 918, 200});
  Master ram = master("RAM", "BLOCK", 8360, 42000);
  for (int b = 0; b < 32; ++b) {
    Coord y = 48 + 528 * b;
    addPin(ram, "rd_out[" + std::to_string(b) + "]", Direction::Output, {0, y, 24, y + 24});
  }
  masters.push_back(ram);
  for (Master& m : masters) {
    s.masterIndex[m.name] = static_cast<int>(s.masters.size());
    s.masters.push_back(m);
  }

  Coord ramX = coreX + 900 * siteWidth, ramY = coreY + 20 * rowHeight + macroShift;
  if (withMacro) {
    addInst(s, "ram", "RAM", ramX, ramY, Orient::N, Status::Firm);
    s.insts.back().hasHalo = true;
    s.insts.back().halo = {2000, 2000, 2000, 2000};
  }
  for (int r = 0; r < rowCount; ++r) {
    Orient orient = r % 2 ? Orient::FS : Orient::N;
    for (Coord x = coreX + (r % 2 ? 25000 : 0); x + 108 <= coreX + rowSites * siteWidth; x += 50000) {
      Coord snapped = coreX + (x - coreX) / siteWidth * siteWidth;
      Coord y = coreY + r * rowHeight;
      bool underRam = withMacro && snapped < ramX + 8360 + 2000 && snapped + 108 > ramX - 2000 &&
                      y < ramY + 42000 + 2000 && y + rowHeight > ramY - 2000;
      if (!underRam)
        addInst(s, "tap_" + std::to_string(r) + "_" + std::to_string(x), "TAP", snapped, y,
                orient, Status::Fixed);
    }
  }

  // per bit: inverter on the SRAM pin, then a register, placed loosely
  std::mt19937 random(5);
  for (int b = 0; b < 32 && withMacro; ++b) {
    Coord pinY = ramY + 60 + 528 * b;
    std::string bit = std::to_string(b);
    Coord gy = coreY + (pinY - coreY) / rowHeight * rowHeight;
    addInst(s, "inv" + bit, "INV", ramX - 4000 - siteWidth * (random() % 40), gy, Orient::N,
            Status::Placed);
    addInst(s, "dff" + bit, "DFF", ramX - 9000 - siteWidth * (random() % 40), gy, Orient::N,
            Status::Placed);
    addNet(s, "rd" + bit, {{"ram", "rd_out[" + bit + "]"}, {"inv" + bit, "A"}});
    addNet(s, "d" + bit, {{"inv" + bit, "Y"}, {"dff" + bit, "D"}});
  }
  s.clocks.push_back({"func", "clk", 300});
  s.scenes.push_back({"func_slow", "func", "slow", "slow"});
  for (int b = 0; b < 32 && withMacro; ++b) addEndpoint(s, "dff" + std::to_string(b));
  s.instSlack.assign(1, std::vector<double>(s.insts.size(), 1e9));
  return s;
}

// 32 slices of an inverter and a register, anchored on the SRAM's read
// pins, or free with the registers as their word
Extraction lane(const Snapshot& s, bool anchored = true) {
  Extraction e;
  Word word;
  word.id = 1;
  word.kind = anchored ? WordKind::Macro : WordKind::Register;
  word.orderedBy = anchored ? OrderedBy::Pin : OrderedBy::Support;
  Datapath path;
  path.id = 7;
  path.width = 32;
  path.cells = 64;
  path.assigned = 1;
  path.regularity = 1;
  path.anchor = anchored ? s.instIndex.at("ram") : -1;
  path.members = {1};
  for (int b = 0; b < 32; ++b) {
    std::string bit = std::to_string(b);
    if (anchored)
      word.bits.push_back({path.anchor, "rd_out[" + bit + "]", -1});
    else
      word.bits.push_back({s.instIndex.at("dff" + bit), "QN", -1});
    path.slices.push_back({s.instIndex.at("inv" + bit), b, 0});
    path.slices.push_back({s.instIndex.at("dff" + bit), b, 1});
  }
  e.words.push_back(word);
  e.datapaths.push_back(path);
  return e;
}

void bandOfAllRows() {
  Snapshot s = design(false, 0);
  SiteModel sites(s);
  bool whole = false;
  for (const Band& band : sites.bands())
    whole = whole || (band.rowLo == 0 && band.rowHi == rowCount - 1 && band.width() == rowSites);
  expect(whole, "taps 25 um apart between N and FS rows leave one band of every row");
  int taps = 0;
  for (int r = 0; r < sites.rowCount(); ++r)
    for (int k = 0; k < sites.siteCount(); ++k) taps += sites.state(r, k) == SiteState::Tap;
  expect(taps > 0, "taps are masked sites");
}

// The grid method places two rows per bit with the stages running away from
// the SRAM's left edge, so its cells are mirrored. A derived array keeps the
// orientation of its rows.
void alignedToPins(Coord macroShift, bool grid) {
  Snapshot s = design(true, macroShift);
  SiteModel sites(s);
  Extraction extraction = lane(s);
  Settings settings;
  settings.gridArrays = grid;
  Plan plan = makePlan(sites, extraction, settings);
  std::string label = std::string(grid ? "grid" : "derived") + ", macro shifted by " +
                      std::to_string(macroShift) + ": ";
  if (!(plan.arrays.size() == 1)) {
    expect(false, label + "one array planned");
    return;
  }
  const ArrayPlan& array = plan.arrays[0];
  expect(array.rowsAxis, label + "bits up the rows");
  if (grid) {
    expect(array.pitchNum == 2 && array.pitchDen == 1, label + "two rows per bit along the rows");
    expect(array.mirrorY && !array.mirrorX, label + "stages run away from the left edge");
  } else {
    expect(!array.mirrorY && !array.mirrorX, label + "not mirrored");
  }

  const Inst& ram = s.insts[s.instIndex.at("ram")];
  std::vector<std::pair<Rect, int>> placed;
  for (const PlacedCell& cell : array.cells) {
    const Inst& inst = s.insts[cell.inst];
    int bit = std::stoi(inst.name.substr(3));
    double pinY = ram.y + 60 + 528.0 * bit;
    double centre = cell.y + rowHeight / 2.0;
    expect(std::fabs(centre - pinY) <= rowHeight,
           label + inst.name + " is more than one row from its pin");
    int row = sites.rowAt(cell.y);
    int site = sites.siteAt(cell.x);
    expect(sites.siteX(site) == cell.x && sites.rowY(row) == cell.y, label + inst.name + " off site");
    expect(sites.fits(inst.master, row, site, cell.orient), label + inst.name + " on a masked site");
    expect(cell.orient == sites.orientFor(inst.master, row, grid),
           label + inst.name + " orientation");
    Coord width = s.masters[inst.master].width;
    placed.push_back({{cell.x, cell.y, cell.x + width, cell.y + rowHeight}, cell.inst});
  }
  for (const Trial& trial : plan.trials)
    for (const PlacedCell& cell : trial.displaced)
      placed.push_back({{cell.x, cell.y, cell.x + s.masters[s.insts[cell.inst].master].width,
                         cell.y + rowHeight},
                        cell.inst});
  for (size_t i = 0; i < placed.size(); ++i)
    for (size_t j = i + 1; j < placed.size(); ++j)
      expect(!placed[i].first.overlaps(placed[j].first),
             label + s.insts[placed[i].second].name + " overlaps " + s.insts[placed[j].second].name);
}

// A free lane placed globally in a channel 20 sites wide between two
// macros, whose only band wide enough lies 40 rows above the lane's rows,
// beyond search_rows.
void farBand(bool grid) {
  Snapshot s = design(false, 0);
  for (const char* name : {"LEFT", "RIGHT"}) {
    Master block = master(name, "BLOCK", (name[0] == 'L' ? 700 : 780) * siteWidth, 80 * rowHeight);
    s.masterIndex[block.name] = static_cast<int>(s.masters.size());
    s.masters.push_back(block);
  }
  std::vector<Inst> taps = s.insts;
  s.insts.clear();
  s.instIndex.clear();
  addInst(s, "left", "LEFT", coreX, coreY, Orient::N, Status::Firm);
  addInst(s, "right", "RIGHT", coreX + 720 * siteWidth, coreY, Orient::N, Status::Firm);
  for (const Inst& tap : taps) {
    bool channel = tap.x >= coreX + 700 * siteWidth && tap.x < coreX + 720 * siteWidth;
    if (tap.y >= coreY + 80 * rowHeight || channel)
      addInst(s, tap.name, "TAP", tap.x, tap.y, tap.orient, tap.status);
  }
  Coord channelX = coreX + 702 * siteWidth;
  for (int b = 0; b < 32; ++b) {
    std::string bit = std::to_string(b);
    addInst(s, "inv" + bit, "INV", channelX, coreY + (10 + b) * rowHeight, Orient::N, Status::Placed);
    addInst(s, "dff" + bit, "DFF", channelX, coreY + (10 + b) * rowHeight, Orient::N, Status::Placed);
    addNet(s, "d" + bit, {{"inv" + bit, "Y"}, {"dff" + bit, "D"}});
    addEndpoint(s, "dff" + bit);
  }
  s.instSlack.assign(1, std::vector<double>(s.insts.size(), 1e9));
  Extraction e = lane(s, false);

  SiteModel sites(s);
  Settings settings;
  settings.searchRows = 10;
  settings.gridArrays = grid;
  settings.wireShare = 1e9;
  Plan plan = makePlan(sites, e, settings);
  std::string label = grid ? "grid: " : "derived: ";
  int noFit = 0;
  for (const LeftCell& left : plan.left) noFit += left.reason == LeftReason::NoFit;
  expect(noFit == 0, label + "no lane cell is left as no_fit, " + std::to_string(noFit) + " are");
  if (plan.arrays.size() != 1) {
    expect(false, label + "the lane out of the channel has an array");
    return;
  }
  const ArrayPlan& array = plan.arrays[0];
  expect(array.box.y0 >= coreY + 80 * rowHeight,
         label + "the array lies in the band above the macros");
  // of all the band's width, the array stays near the channel
  Coord centre = (array.box.x0 + array.box.x1) / 2;
  expect(std::llabs(centre - channelX) < 200 * siteWidth,
         label + "the array is within 200 sites of the channel, its centre is " +
             std::to_string((centre - channelX) / siteWidth) + " sites away");
}

std::string planText(Snapshot s, unsigned seed, bool grid) {
  // same design, instances in another order
  std::vector<int> order(s.insts.size());
  for (size_t i = 0; i < order.size(); ++i) order[i] = static_cast<int>(i);
  std::mt19937 random(seed);
  std::shuffle(order.begin(), order.end(), random);
  Snapshot shuffled = s;
  shuffled.insts.clear();
  shuffled.instIndex.clear();
  std::vector<int> newIndex(order.size());
  for (int old : order) {
    newIndex[old] = static_cast<int>(shuffled.insts.size());
    shuffled.instIndex[s.insts[old].name] = newIndex[old];
    shuffled.insts.push_back(s.insts[old]);
  }
  for (Net& net : shuffled.nets)
    for (Term& term : net.terms) term.inst = newIndex[term.inst];
  for (EndpointSlack& slack : shuffled.endpoints) slack.inst = newIndex[slack.inst];
  shuffled.instSlack.assign(1, std::vector<double>(shuffled.insts.size(), 1e9));

  SiteModel sites(shuffled);
  Extraction extraction = lane(shuffled);
  Settings settings;
  settings.gridArrays = grid;
  Plan plan = makePlan(sites, extraction, settings);
  std::ostringstream out;
  writePlan(out, sites, extraction, plan);
  return out.str();
}

}  // namespace

int main() {
  try {
    bandOfAllRows();
    for (bool grid : {true, false}) {
      farBand(grid);
      for (Coord shift : {0, 54, 135, 216}) alignedToPins(shift, grid);
      Snapshot s = design(true, 0);
      expect(planText(s, 1, grid) == planText(s, 2, grid),
             std::string(grid ? "grid" : "derived") +
                 ": the plan does not depend on the order of instances");
    }
  } catch (const Error& error) {
    std::printf("FAIL: %s\n", error.text().c_str());
    ++failures;
  }
  std::printf("placement_test: %d failed\n", failures);
  return failures ? 1 : 0;
}
