#include "liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <cstring>
#include <stdexcept>

#include "error.h"
#include "snapshot.h"

namespace sdp {

// function parser

class FunctionParser {
 public:
  explicit FunctionParser(const std::string& text) : text_(text) {}

  Function run() {
    function_.text_ = text_;
    skipSpace();
    if (position_ >= text_.size()) throw std::invalid_argument("empty function");
    function_.root_ = parseOr();
    skipSpace();
    if (position_ < text_.size())
      throw std::invalid_argument("unexpected '" + std::string(1, text_[position_]) + "'");
    return std::move(function_);
  }

 private:
  void skipSpace() {
    while (position_ < text_.size() && isspace(static_cast<unsigned char>(text_[position_])))
      ++position_;
  }

  char peek() {
    skipSpace();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  static bool nameChar(char c) {
    return isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' ||
           c == '.' || c == '$';
  }

  int add(ExprOp op, int left = -1, int right = -1, int var = -1) {
    function_.nodes_.push_back({op, left, right, var});
    return static_cast<int>(function_.nodes_.size()) - 1;
  }

  int parseOr() {
    int left = parseAnd();
    for (char c = peek(); c == '+' || c == '|'; c = peek()) {
      ++position_;
      left = add(ExprOp::Or, left, parseAnd());
    }
    return left;
  }

  int parseAnd() {
    int left = parseXor();
    for (;;) {
      char c = peek();
      if (c == '&' || c == '*') {
        ++position_;
      } else if (!(c == '(' || c == '!' || nameChar(c))) {
        break;
      }
      left = add(ExprOp::And, left, parseXor());
    }
    return left;
  }

  int parseXor() {
    int left = parseUnary();
    while (peek() == '^') {
      ++position_;
      left = add(ExprOp::Xor, left, parseUnary());
    }
    return left;
  }

  int parseUnary() {
    if (peek() == '!') {
      ++position_;
      return add(ExprOp::Not, parseUnary());
    }
    int node = parsePrimary();
    while (peek() == '\'') {
      ++position_;
      node = add(ExprOp::Not, node);
    }
    return node;
  }

  int parsePrimary() {
    char c = peek();
    if (c == '(') {
      ++position_;
      int node = parseOr();
      if (peek() != ')') throw std::invalid_argument("missing ')'");
      ++position_;
      return node;
    }
    if (!nameChar(c)) {
      if (c == '\0') throw std::invalid_argument("unexpected end");
      throw std::invalid_argument("unexpected '" + std::string(1, c) + "'");
    }
    size_t start = position_;
    while (position_ < text_.size() && nameChar(text_[position_])) ++position_;
    std::string name = text_.substr(start, position_ - start);
    if (name == "0") return add(ExprOp::Zero);
    if (name == "1") return add(ExprOp::One);
    if (isdigit(static_cast<unsigned char>(name[0])))
      throw std::invalid_argument("bad operand '" + name + "'");
    auto& variables = function_.variables_;
    auto found = std::find(variables.begin(), variables.end(), name);
    int var = static_cast<int>(found - variables.begin());
    if (found == variables.end()) variables.push_back(name);
    return add(ExprOp::Var, -1, -1, var);
  }

  const std::string& text_;
  size_t position_ = 0;
  Function function_;
};

Function Function::parse(const std::string& text) { return FunctionParser(text).run(); }

TruthTable variableTable(int variable, int count) {
  static const uint64_t patterns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull,
                                       0xF0F0F0F0F0F0F0F0ull, 0xFF00FF00FF00FF00ull,
                                       0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  size_t words = count > 6 ? size_t(1) << (count - 6) : 1;
  TruthTable table(words);
  for (size_t w = 0; w < words; ++w) {
    if (variable < 6)
      table[w] = patterns[variable];
    else
      table[w] = (w >> (variable - 6)) & 1 ? ~0ull : 0;
  }
  return table;
}

TruthTable constantTable(bool value, int count) {
  size_t words = count > 6 ? size_t(1) << (count - 6) : 1;
  return TruthTable(words, value ? ~0ull : 0);
}

int Function::evaluateNode(int node, const std::vector<const TruthTable*>& values,
                           std::vector<TruthTable>& scratch) const {
  const ExprNode& n = nodes_[node];
  TruthTable& out = scratch[node];
  size_t words = values.empty() ? 1 : values[0]->size();
  switch (n.op) {
    case ExprOp::Zero:
    case ExprOp::One: {
      out.assign(words, n.op == ExprOp::One ? ~0ull : 0);
      break;
    }
    case ExprOp::Var:
      out = *values[n.var];
      break;
    case ExprOp::Not: {
      evaluateNode(n.left, values, scratch);
      out = scratch[n.left];
      for (auto& w : out) w = ~w;
      break;
    }
    default: {
      evaluateNode(n.left, values, scratch);
      evaluateNode(n.right, values, scratch);
      const TruthTable& a = scratch[n.left];
      const TruthTable& b = scratch[n.right];
      out.resize(a.size());
      for (size_t i = 0; i < a.size(); ++i) {
        if (n.op == ExprOp::And)
          out[i] = a[i] & b[i];
        else if (n.op == ExprOp::Or)
          out[i] = a[i] | b[i];
        else
          out[i] = a[i] ^ b[i];
      }
    }
  }
  return node;
}

TruthTable Function::evaluate(const std::vector<const TruthTable*>& values) const {
  std::vector<TruthTable> scratch(nodes_.size());
  evaluateNode(root_, values, scratch);
  return std::move(scratch[root_]);
}

bool Function::evaluate(const std::vector<bool>& values) const {
  std::vector<TruthTable> tables;
  tables.reserve(values.size());
  for (bool value : values) tables.push_back(TruthTable{value ? 1ull : 0ull});
  std::vector<const TruthTable*> pointers;
  for (auto& table : tables) pointers.push_back(&table);
  return evaluate(pointers)[0] & 1;
}

const LibPin* LibCell::pin(const std::string& pinName) const {
  int index = findPin(pinName);
  return index < 0 ? nullptr : &pins[index];
}

int LibCell::findPin(const std::string& pinName) const {
  auto found = pinIndex.find(pinName);
  return found == pinIndex.end() ? -1 : found->second;
}

// file reader

namespace {

std::string readWhole(const std::string& path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw Error(13, "cannot open Liberty file " + path);
  gzbuffer(file, 1 << 18);
  std::string text;
  std::vector<char> buffer(1 << 20);
  for (;;) {
    int count = gzread(file, buffer.data(), static_cast<unsigned>(buffer.size()));
    if (count < 0) {
      gzclose(file);
      throw Error(13, "cannot read Liberty file " + path);
    }
    if (count == 0) break;
    text.append(buffer.data(), count);
  }
  gzclose(file);
  return text;
}

struct BusType {
  int from = 0;
  int to = 0;
};

class LibertyReader {
 public:
  LibertyReader(const std::string& path, const std::string& text)
      : path_(path), text_(text), position_(0), end_(text.size()) {}

  // picoseconds in the library's time unit
  double timeScale() const { return timeScale_; }

  std::vector<LibCell> run() {
    skipSpace();
    while (position_ < end_) {
      Statement statement = readStatement();
      if (statement.group && statement.name == "library")
        readLibrary();
      else if (statement.group)
        skipGroup();
      skipSpace();
    }
    return std::move(cells_);
  }

 private:
  struct Statement {
    std::string name;
    std::string value;
    std::vector<std::string> args;
    bool group = false;
    bool complex = false;
    int line = 0;
  };

  [[noreturn]] void fail(const std::string& what, int line = 0) const {
    throw Error(13, "Liberty " + path_ + " line " + std::to_string(line ? line : line_) + ": " +
                        what);
  }

  void skipSpace() {
    while (position_ < end_) {
      char c = text_[position_];
      if (c == '\n') {
        ++line_;
        ++position_;
      } else if (c == ' ' || c == '\t' || c == '\r' || c == '\f' || c == '\v') {
        ++position_;
      } else if (c == '\\' && position_ + 1 < end_ &&
                 (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
        ++position_;
      } else if (c == '/' && position_ + 1 < end_ && text_[position_ + 1] == '*') {
        skipComment();
      } else if (c == '/' && position_ + 1 < end_ && text_[position_ + 1] == '/') {
        while (position_ < end_ && text_[position_] != '\n') ++position_;
      } else {
        break;
      }
    }
  }

  void skipComment() {
    int start = line_;
    position_ += 2;
    while (position_ + 1 < end_ && !(text_[position_] == '*' && text_[position_ + 1] == '/')) {
      if (text_[position_] == '\n') ++line_;
      ++position_;
    }
    if (position_ + 1 >= end_) fail("unterminated comment", start);
    position_ += 2;
  }

  static bool wordChar(char c) {
    return !(isspace(static_cast<unsigned char>(c)) || c == '(' || c == ')' || c == '{' ||
             c == '}' || c == ';' || c == ':' || c == ',' || c == '"');
  }

  std::string readQuoted() {
    int start = line_;
    ++position_;
    std::string out;
    while (position_ < end_ && text_[position_] != '"') {
      char c = text_[position_];
      if (c == '\\' && position_ + 1 < end_) {
        char next = text_[position_ + 1];
        if (next == '\n') ++line_;
        if (next != '\n' && next != '\r') out.push_back(next);
        position_ += 2;
        continue;
      }
      if (c == '\n') ++line_;
      out.push_back(c);
      ++position_;
    }
    if (position_ >= end_) fail("unterminated string", start);
    ++position_;
    return out;
  }

  // reads NAME : VALUE ; or NAME ( ARGS ) ; or NAME ( ARGS ) {
  Statement readStatement() {
    Statement statement;
    statement.line = line_;
    size_t start = position_;
    while (position_ < end_ && wordChar(text_[position_])) ++position_;
    if (position_ == start) {
      if (text_[position_] == '}') fail("unbalanced '}'");
      fail("expected a name, found '" + std::string(1, text_[position_]) + "'");
    }
    statement.name.assign(text_, start, position_ - start);
    skipSpace();
    if (position_ >= end_) fail("unexpected end of file after " + statement.name);
    char c = text_[position_];
    if (c == ':') {
      ++position_;
      statement.value = readValue();
      return statement;
    }
    if (c != '(') fail("expected ':' or '(' after " + statement.name);
    ++position_;
    statement.args = readArguments();
    skipSpace();
    if (position_ < end_ && text_[position_] == '{') {
      ++position_;
      statement.group = true;
    } else {
      statement.complex = true;
      if (position_ < end_ && text_[position_] == ';') ++position_;
    }
    return statement;
  }

  std::string readValue() {
    while (position_ < end_ && (text_[position_] == ' ' || text_[position_] == '\t'))
      ++position_;
    std::string value;
    if (position_ < end_ && text_[position_] == '"') {
      value = readQuoted();
      while (position_ < end_ && (text_[position_] == ' ' || text_[position_] == '\t'))
        ++position_;
      if (position_ < end_ && text_[position_] == ';') ++position_;
      return value;
    }
    size_t start = position_;
    while (position_ < end_ && text_[position_] != ';' && text_[position_] != '\n' &&
           text_[position_] != '}')
      ++position_;
    value.assign(text_, start, position_ - start);
    if (position_ < end_ && text_[position_] == ';') ++position_;
    while (!value.empty() && isspace(static_cast<unsigned char>(value.back()))) value.pop_back();
    if (value.empty()) fail("attribute without a value");
    return value;
  }

  std::vector<std::string> readArguments() {
    std::vector<std::string> args;
    std::string current;
    bool any = false;
    for (;;) {
      skipSpace();
      if (position_ >= end_) fail("unterminated argument list");
      char c = text_[position_];
      if (c == ')') {
        ++position_;
        if (any) args.push_back(current);
        return args;
      }
      if (c == ',') {
        ++position_;
        args.push_back(current);
        current.clear();
        any = false;
        continue;
      }
      if (c == '"') {
        current += readQuoted();
        any = true;
        continue;
      }
      if (c == '{' || c == '}' || c == ';' || c == '(') fail("bad argument list");
      size_t start = position_;
      while (position_ < end_ && wordChar(text_[position_])) ++position_;
      if (position_ == start) ++position_;  // a lone ':' inside arguments
      if (!current.empty() && any) current += ' ';
      current.append(text_, start, position_ - start);
      any = true;
    }
  }

  // skips to the brace that closes the group just opened
  void skipGroup() {
    int start = line_;
    int depth = 1;
    while (position_ < end_) {
      char c = text_[position_];
      if (c == '\n') {
        ++line_;
      } else if (c == '"') {
        readQuoted();
        continue;
      } else if (c == '/' && position_ + 1 < end_ && text_[position_ + 1] == '*') {
        skipComment();
        continue;
      } else if (c == '{') {
        ++depth;
      } else if (c == '}') {
        if (--depth == 0) {
          ++position_;
          return;
        }
      }
      ++position_;
    }
    fail("group is not closed", start);
  }

  // true when the group that encloses the statements has ended
  bool groupEnd() {
    skipSpace();
    if (position_ >= end_) fail("unexpected end of file inside a group");
    if (text_[position_] == '}') {
      ++position_;
      return true;
    }
    return false;
  }

  Function parseFunction(const Statement& statement) {
    try {
      return Function::parse(statement.value);
    } catch (const std::invalid_argument& reason) {
      fail("cannot read " + statement.name + " \"" + statement.value + "\": " + reason.what(),
           statement.line);
    }
  }

  void readLibrary() {
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (!statement.group) {
        if (statement.name == "time_unit") readTimeUnit(statement);
        continue;
      }
      if (statement.name == "cell" && statement.args.size() == 1)
        readCell(statement.args[0]);
      else if (statement.name == "type" && statement.args.size() == 1)
        readType(statement.args[0]);
      else if (statement.name == "lu_table_template" && statement.args.size() == 1)
        readTemplate(statement.args[0]);
      else
        skipGroup();
    }
  }

  void readTimeUnit(const Statement& statement) {
    const std::string& v = statement.value;
    size_t digits = 0;
    while (digits < v.size() && (isdigit(static_cast<unsigned char>(v[digits])) || v[digits] == '.'))
      ++digits;
    double count = 1;
    try {
      if (digits > 0) count = std::stod(v.substr(0, digits));
    } catch (const std::exception&) {
      fail("bad time_unit " + v, statement.line);
    }
    std::string unit = v.substr(digits);
    if (unit == "ps")
      timeScale_ = count;
    else if (unit == "ns")
      timeScale_ = count * 1e3;
    else if (unit == "us")
      timeScale_ = count * 1e6;
    else
      fail("unknown time_unit " + v, statement.line);
  }

  // numbers of a quoted list, as in index_1 ("0.1, 0.2")
  static std::vector<double> numbers(const std::string& text) {
    std::vector<double> out;
    const char* p = text.c_str();
    while (*p) {
      while (*p && (isspace(static_cast<unsigned char>(*p)) || *p == ',')) ++p;
      if (!*p) break;
      char* end = nullptr;
      double value = std::strtod(p, &end);
      if (end == p) return {};
      out.push_back(value);
      p = end;
    }
    return out;
  }

  void readTemplate(const std::string& name) {
    std::vector<double> index1, index2;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        skipGroup();
        continue;
      }
      if (statement.name == "index_1" && statement.args.size() == 1)
        index1 = numbers(statement.args[0]);
      else if (statement.name == "index_2" && statement.args.size() == 1)
        index2 = numbers(statement.args[0]);
    }
    templates_[name] = {index1, index2};
  }

  // The value of a delay table at zero on both axes, extrapolated from the
  // first two entries of each axis as the timer does. A table that does not
  // read as one or two axes gives false.
  bool readTable(const Statement& group, double& value) {
    std::vector<double> index1, index2;
    auto found = group.args.empty() ? templates_.end() : templates_.find(group.args[0]);
    if (found != templates_.end()) index1 = found->second.first, index2 = found->second.second;
    std::vector<std::vector<double>> rows;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        skipGroup();
        continue;
      }
      if (statement.name == "index_1" && statement.args.size() == 1)
        index1 = numbers(statement.args[0]);
      else if (statement.name == "index_2" && statement.args.size() == 1)
        index2 = numbers(statement.args[0]);
      else if (statement.name == "values")
        for (const std::string& row : statement.args) rows.push_back(numbers(row));
    }
    auto atZero = [](const std::vector<double>& axis, double v0, double v1) {
      if (axis.size() < 2 || axis[1] == axis[0]) return v0;
      return v0 + (v1 - v0) * (0 - axis[0]) / (axis[1] - axis[0]);
    };
    if (rows.empty() || rows[0].empty()) return false;
    if (rows.size() == 1 && rows[0].size() == 1) {
      value = rows[0][0];
      return true;
    }
    if (rows.size() == 1) {
      if (rows[0].size() != index1.size()) return false;
      value = atZero(index1, rows[0][0], rows[0].size() > 1 ? rows[0][1] : rows[0][0]);
      return true;
    }
    if (rows.size() != index1.size() || rows[0].size() != index2.size() ||
        rows[1].size() != index2.size())
      return false;
    auto along = [&](const std::vector<double>& row) {
      return atZero(index2, row[0], row.size() > 1 ? row[1] : row[0]);
    };
    value = atZero(index1, along(rows[0]), along(rows[1]));
    return true;
  }

  // rise and fall delays of the non-check arcs into the pin
  void readTiming(LibPin& pin) {
    bool check = false;
    std::vector<double> delays;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        double value = 0;
        if ((statement.name == "cell_rise" || statement.name == "cell_fall") &&
            readTable(statement, value))
          delays.push_back(value);
        else if (statement.name != "cell_rise" && statement.name != "cell_fall")
          skipGroup();
        continue;
      }
      if (statement.name == "timing_type") {
        const std::string& type = statement.value;
        check = type != "combinational" && type != "combinational_rise" &&
                type != "combinational_fall" && type.rfind("rising", 0) != 0 &&
                type.rfind("falling", 0) != 0 && type.rfind("three_state", 0) != 0;
      }
    }
    if (check) return;
    for (double delay : delays)
      if (delay > 0 && (pin.intrinsic < 0 || delay < pin.intrinsic)) pin.intrinsic = delay;
  }

  void readType(const std::string& name) {
    BusType type;
    bool from = false, to = false;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        skipGroup();
        continue;
      }
      try {
        if (statement.name == "bit_from") {
          type.from = std::stoi(statement.value);
          from = true;
        } else if (statement.name == "bit_to") {
          type.to = std::stoi(statement.value);
          to = true;
        }
      } catch (const std::exception&) {
        fail("bad number in type " + name, statement.line);
      }
    }
    if (from && to) busTypes_[name] = type;
  }

  // attributes shared by pin, bus and bundle groups
  bool pinAttribute(const Statement& statement, LibPin& pin) {
    if (statement.name == "direction") {
      const std::string& v = statement.value;
      if (v == "input")
        pin.direction = LibDirection::Input;
      else if (v == "output")
        pin.direction = LibDirection::Output;
      else if (v == "inout")
        pin.direction = LibDirection::Inout;
      else if (v == "internal")
        pin.direction = LibDirection::Internal;
      else
        fail("unknown direction " + v, statement.line);
      return true;
    }
    if (statement.name == "function") {
      pin.function = parseFunction(statement);
      return true;
    }
    if (statement.name == "three_state") {
      pin.threeState = parseFunction(statement);
      return true;
    }
    if (statement.name == "clock") {
      pin.clock = statement.value == "true";
      return true;
    }
    return false;
  }

  void addPin(LibCell& cell, LibPin pin) {
    auto found = cell.pinIndex.find(pin.name);
    if (found != cell.pinIndex.end()) {
      cell.pins[found->second] = std::move(pin);
      return;
    }
    cell.pinIndex[pin.name] = static_cast<int>(cell.pins.size());
    cell.pins.push_back(std::move(pin));
  }

  // reads a pin group body; nested groups are skipped but for the timing of
  // a pin whose function is one variable, which may be a buffer's output
  void readPinBody(LibPin& pin) {
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        if (statement.name == "timing" && pin.function.variables().size() == 1)
          readTiming(pin);
        else
          skipGroup();
      } else {
        pinAttribute(statement, pin);
      }
    }
  }

  // bus or bundle: members inherit the group's attributes
  void readMembers(LibCell& cell, const std::string& name, bool bundle, int line) {
    LibPin common;
    common.name = name;
    std::vector<std::string> members;
    std::vector<LibPin> nested;
    std::string busType;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        if (statement.name == "pin") {
          LibPin pin;
          readPinBody(pin);
          for (auto& arg : statement.args) {
            pin.name = arg;
            nested.push_back(pin);
          }
        } else {
          skipGroup();
        }
        continue;
      }
      if (pinAttribute(statement, common)) continue;
      if (statement.name == "members")
        members = statement.args;
      else if (statement.name == "bus_type")
        busType = statement.value;
    }
    if (!bundle) {
      auto type = busTypes_.find(busType);
      if (type == busTypes_.end()) fail("bus " + name + " has an unknown bus_type", line);
      int low = std::min(type->second.from, type->second.to);
      int high = std::max(type->second.from, type->second.to);
      for (int i = low; i <= high; ++i) members.push_back(name + "[" + std::to_string(i) + "]");
    }
    for (size_t i = 0; i < members.size(); ++i) {
      LibPin pin = common;
      pin.name = members[i];
      pin.group = name;
      pin.member = bundle ? static_cast<int>(i) : -1;
      for (auto& override : nested) {
        if (override.name != members[i]) continue;
        if (!override.function.empty()) pin.function = override.function;
        if (!override.threeState.empty()) pin.threeState = override.threeState;
        pin.clock = pin.clock || override.clock;
      }
      addPin(cell, std::move(pin));
    }
  }

  void readSequential(LibCell& cell, const Statement& group) {
    LibSequential sequential;
    sequential.latch = group.name.rfind("latch", 0) == 0;
    if (group.args.size() < 2) fail(group.name + " needs two variable names", group.line);
    sequential.state = group.args[0];
    sequential.stateInverted = group.args[1];
    if (group.name.find("_bank") != std::string::npos) {
      if (group.args.size() < 3) fail(group.name + " needs a width", group.line);
      try {
        sequential.width = std::stoi(group.args[2]);
      } catch (const std::exception&) {
        fail("bad width in " + group.name, group.line);
      }
    }
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (statement.group) {
        skipGroup();
        continue;
      }
      const std::string& name = statement.name;
      if (name == "clocked_on" || name == "enable")
        sequential.clockedOn = parseFunction(statement);
      else if (name == "next_state" || name == "data_in")
        sequential.nextState = parseFunction(statement);
      else if (name == "clear")
        sequential.clear = parseFunction(statement);
      else if (name == "preset")
        sequential.preset = parseFunction(statement);
    }
    if (sequential.clockedOn.empty() || sequential.nextState.empty())
      fail(group.name + " without clock or next state", group.line);
    cell.sequentials.push_back(std::move(sequential));
  }

  void readCell(const std::string& name) {
    LibCell cell;
    cell.name = name;
    while (!groupEnd()) {
      Statement statement = readStatement();
      if (!statement.group) {
        if (statement.name == "area") {
          try {
            cell.area = std::stod(statement.value);
          } catch (const std::exception&) {
            fail("bad area", statement.line);
          }
        }
        continue;
      }
      const std::string& kind = statement.name;
      if (kind == "pin") {
        LibPin pin;
        readPinBody(pin);
        for (auto& arg : statement.args) {
          pin.name = arg;
          addPin(cell, pin);
        }
      } else if (kind == "bus" && statement.args.size() == 1) {
        readMembers(cell, statement.args[0], false, statement.line);
      } else if (kind == "bundle" && statement.args.size() == 1) {
        readMembers(cell, statement.args[0], true, statement.line);
      } else if (kind == "ff" || kind == "latch" || kind == "ff_bank" || kind == "latch_bank") {
        readSequential(cell, statement);
      } else {
        if (kind == "statetable") cell.statetable = true;
        if (kind == "memory") cell.memory = true;
        skipGroup();
      }
    }
    cells_.push_back(std::move(cell));
  }

  const std::string& path_;
  const std::string& text_;
  size_t position_;
  size_t end_;
  int line_ = 1;
  std::map<std::string, BusType> busTypes_;
  std::map<std::string, std::pair<std::vector<double>, std::vector<double>>> templates_;
  double timeScale_ = 1e3;
  std::vector<LibCell> cells_;
};

// one input, one output whose function is that input, and no state
bool isBuffer(const LibCell& cell) {
  if (!cell.sequentials.empty() || cell.statetable || cell.memory) return false;
  const LibPin* input = nullptr;
  const LibPin* output = nullptr;
  for (const LibPin& pin : cell.pins) {
    if (pin.direction == LibDirection::Input) {
      if (input) return false;
      input = &pin;
    } else if (pin.direction == LibDirection::Output) {
      if (output) return false;
      output = &pin;
    } else {
      return false;
    }
  }
  if (!input || !output || output->function.empty()) return false;
  const auto& variables = output->function.variables();
  if (variables.size() != 1 || variables[0] != input->name) return false;
  return !output->function.evaluate(std::vector<bool>{false}) &&
         output->function.evaluate(std::vector<bool>{true});
}

}  // namespace

void Liberty::read(const std::string& path, const std::string& corner) {
  auto known = fileCells_.find(path);
  if (known != fileCells_.end()) {
    for (auto& name : known->second) cornerCells_[corner].insert(name);
    cornerFiles_[corner].push_back(path);
    return;
  }
  cornerFiles_[corner].push_back(path);
  std::string text = readWhole(path);
  LibertyReader reader(path, text);
  std::vector<LibCell> cells = reader.run();
  auto& buffers = fileBuffers_[path];
  for (const LibCell& cell : cells) {
    if (!isBuffer(cell)) continue;
    const LibPin* output = nullptr;
    for (const LibPin& pin : cell.pins)
      if (pin.direction == LibDirection::Output) output = &pin;
    if (output->intrinsic <= 0) continue;
    buffers.push_back({cell.name, cell.area, output->intrinsic * reader.timeScale()});
  }
  auto& names = fileCells_[path];
  for (auto& cell : cells) {
    names.push_back(cell.name);
    addCell(std::move(cell), corner);
  }
}

void Liberty::addCell(LibCell&& cell, const std::string& corner) {
  cornerCells_[corner].insert(cell.name);
  cells_.emplace(cell.name, std::move(cell));
}

const LibCell* Liberty::cell(const std::string& name) const {
  auto found = cells_.find(name);
  return found == cells_.end() ? nullptr : &found->second;
}

bool Liberty::hasCell(const std::string& corner, const std::string& name) const {
  auto found = cornerCells_.find(corner);
  return found != cornerCells_.end() && found->second.count(name) > 0;
}

std::map<std::string, LibBuffer> Liberty::buffers(const std::string& corner) const {
  std::map<std::string, LibBuffer> out;
  auto files = cornerFiles_.find(corner);
  if (files == cornerFiles_.end()) return out;
  for (const std::string& path : files->second) {
    auto found = fileBuffers_.find(path);
    if (found == fileBuffers_.end()) continue;
    for (const LibBuffer& buffer : found->second) out.emplace(buffer.name, buffer);
  }
  return out;
}

std::vector<std::string> Liberty::corners() const {
  std::vector<std::string> names;
  for (auto& entry : cornerCells_) names.push_back(entry.first);
  return names;
}

Liberty readLiberty(const Snapshot& snapshot) {
  Liberty liberty;
  for (auto& ref : snapshot.liberty) liberty.read(ref.path, ref.corner);
  return liberty;
}

}  // namespace sdp
