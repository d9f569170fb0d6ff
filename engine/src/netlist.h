#pragma once

#include <string>
#include <vector>

#include "liberty.h"
#include "snapshot.h"

namespace sdp {

// Logic has a function on every output; Register holds ff or latch groups;
// Opaque is any other cell with Liberty (clock gates, statetables, cells
// without functions); Macro is a LEF BLOCK
enum class CellRole { Logic, Register, Macro, Opaque, Constant, PhysicalOnly };

enum class PinRole { Data, Output, Clock, Reset, Power, Unused };

// an instance pin, or a top-level port when cell < 0
struct PinRef {
  int cell = -1;
  int pin = -1;  // master pin index, or port index
  bool operator==(const PinRef& other) const { return cell == other.cell && pin == other.pin; }
  bool operator<(const PinRef& other) const {
    return cell != other.cell ? cell < other.cell : pin < other.pin;
  }
};

struct OutputFunction {
  int pin = -1;               // master pin of the output
  const Function* function = nullptr;
  std::vector<int> inputs;    // master pin of each function variable
};

// one storage bit of a register master (a bank has several)
struct StorageBit {
  int data = -1;              // master pin in the next state function
  bool dataInverted = false;  // next state is the complement of data
  std::vector<int> otherData; // further next-state pins (scan)
  std::vector<std::pair<int, bool>> outputs;  // master pin, output is !state
};

struct MasterModel {
  CellRole role = CellRole::Logic;
  const LibCell* lib = nullptr;
  std::vector<int> libPins;   // Liberty pin of each master pin, or -1
  std::vector<PinRole> pinRoles;
  std::vector<int> inputs;    // signal input pins
  std::vector<int> outputPins;
  std::vector<OutputFunction> functions;
  std::vector<StorageBit> storage;
  bool buffer = false;        // one input, one output equal to it
  bool inverter = false;      // one input, one output equal to its complement
  int constant = -1;          // 0 or 1 for tie cells
};

struct CellInfo {
  int master = -1;
  CellRole role = CellRole::Logic;
  std::vector<int> nets;      // net of each master pin, or -1
  int level = 0;              // logic level; sources are 0
};

struct NetInfo {
  std::vector<PinRef> drivers;
  std::vector<PinRef> loads;
  bool supply = false;
  int constant = -1;          // 0 or 1 when tied off
};

// a register storage bit; its output net is the bit as a data source
struct RegisterBit {
  int cell = -1;
  int index = 0;              // position in the master's storage
  int dataNet = -1;
  int outputPin = -1;         // the output pin that names the bit
  int outputNet = -1;
  // on hold the data input equals the output net xor parity
  bool parity = false;
};

class Netlist {
 public:
  // throws SDP-004 when a logic master has no Liberty cell in some corner
  Netlist(const Snapshot& snapshot, const Liberty& liberty);

  const Snapshot& snapshot() const { return snapshot_; }
  const std::vector<MasterModel>& masters() const { return masters_; }
  const std::vector<CellInfo>& cells() const { return cells_; }
  const std::vector<NetInfo>& nets() const { return nets_; }
  const std::vector<RegisterBit>& registers() const { return registers_; }

  const MasterModel& model(int cell) const { return masters_[cells_[cell].master]; }
  int net(int cell, int pin) const { return cells_[cell].nets[pin]; }
  const std::string& pinName(int cell, int pin) const;
  // the single driver of a net, or a PinRef with pin < 0
  PinRef driver(int net) const;
  // follows a net back through buffers and inverters; returns the root net
  int rootNet(int net, bool* inverted = nullptr, std::vector<int>* path = nullptr) const;
  int maxLevel() const { return maxLevel_; }

 private:
  void buildModels(const Liberty& liberty);
  void connect();
  void findRegisters();
  void computeLevels();

  const Snapshot& snapshot_;
  std::vector<MasterModel> masters_;
  std::vector<CellInfo> cells_;
  std::vector<NetInfo> nets_;
  std::vector<RegisterBit> registers_;
  int maxLevel_ = 0;
};

// every master in use that is not physical-only needs a Liberty cell in
// every corner; throws SDP-004 naming the first master in name order
void checkLibertyCoverage(const Snapshot& snapshot, const Liberty& liberty);

}  // namespace sdp
