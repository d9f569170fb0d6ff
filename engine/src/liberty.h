#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

namespace sdp {

struct Snapshot;

// bit i holds the value for the input assignment i (variable j is bit j of i);
// a table is at least one word long, so with fewer than six variables it repeats
using TruthTable = std::vector<uint64_t>;

enum class ExprOp { Zero, One, Var, Not, And, Or, Xor };

struct ExprNode {
  ExprOp op = ExprOp::Zero;
  int left = -1;
  int right = -1;
  int var = -1;
};

// a Liberty boolean function; variables are pin or state names
class Function {
 public:
  bool empty() const { return root_ < 0; }
  const std::vector<std::string>& variables() const { return variables_; }
  const std::string& text() const { return text_; }

  // throws std::invalid_argument with the reason on bad syntax
  static Function parse(const std::string& text);

  // values[v] is the table of variable v; all tables have the same size
  TruthTable evaluate(const std::vector<const TruthTable*>& values) const;
  bool evaluate(const std::vector<bool>& values) const;

 private:
  int evaluateNode(int node, const std::vector<const TruthTable*>& values,
                   std::vector<TruthTable>& scratch) const;

  std::vector<ExprNode> nodes_;
  std::vector<std::string> variables_;
  std::string text_;
  int root_ = -1;

  friend class FunctionParser;
};

TruthTable variableTable(int variable, int count);
TruthTable constantTable(bool value, int count);

enum class LibDirection { Input, Output, Inout, Internal };

struct LibPin {
  std::string name;
  LibDirection direction = LibDirection::Input;
  bool clock = false;
  Function function;
  Function threeState;
  std::string group;  // the bus or bundle that holds the pin
  int member = -1;    // position inside a bundle, for banked registers
  // least delay into the pin at zero input slew and load, in the library's
  // time unit, read only for pins whose function is one variable (else -1)
  double intrinsic = -1;
};

// one ff, latch, ff_bank or latch_bank group
struct LibSequential {
  bool latch = false;
  int width = 1;
  std::string state;
  std::string stateInverted;
  Function clockedOn;  // enable for a latch
  Function nextState;  // data_in for a latch
  Function clear;
  Function preset;
};

struct LibCell {
  std::string name;
  double area = 0;
  std::vector<LibPin> pins;
  std::unordered_map<std::string, int> pinIndex;
  std::vector<LibSequential> sequentials;
  bool statetable = false;
  bool memory = false;

  const LibPin* pin(const std::string& pinName) const;
  int findPin(const std::string& pinName) const;
};

// a cell with one input and one output whose function is that input
struct LibBuffer {
  std::string name;
  double area = 0;
  double delay = 0;  // ps, the lesser of rise and fall at zero input slew and load
};

class Liberty {
 public:
  // reads one file (.lib or .lib.gz) for a corner; a path is read only once
  void read(const std::string& path, const std::string& corner);

  const LibCell* cell(const std::string& name) const;
  bool hasCell(const std::string& corner, const std::string& name) const;
  std::vector<std::string> corners() const;
  size_t cellCount() const { return cells_.size(); }

  // the buffers of the files read for a corner, by name
  std::map<std::string, LibBuffer> buffers(const std::string& corner) const;

 private:
  void addCell(LibCell&& cell, const std::string& corner);

  std::unordered_map<std::string, LibCell> cells_;
  std::map<std::string, std::set<std::string>> cornerCells_;
  std::map<std::string, std::vector<std::string>> fileCells_;
  std::map<std::string, std::vector<LibBuffer>> fileBuffers_;
  std::map<std::string, std::vector<std::string>> cornerFiles_;
};

// reads every Liberty file that the snapshot lists
Liberty readLiberty(const Snapshot& snapshot);

}  // namespace sdp
