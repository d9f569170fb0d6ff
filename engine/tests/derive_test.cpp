#include <cmath>
#include <cstdio>
#include <functional>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "derive.h"
#include "expect.h"

using namespace sdp;

namespace {

struct Case {
  int slices = 0;
  int tracks = 0;
  std::vector<std::vector<int>> span;     // [slice][track]
  std::vector<std::vector<double>> cost;  // [slice][track]
};

struct Best {
  bool feasible = false;
  double cost = 0;
  std::vector<int> start;
};

// every ordered placement of the slices, by recursion over start tracks in
// increasing order, so that the first one found of a least total is the
// earliest compared from bit 0 upward
void search(const Case& c, int slice, int from, double total, std::vector<int>& starts,
            Best& best) {
  if (slice == c.slices) {
    if (!best.feasible || total < best.cost - 1e-9) {
      best.feasible = true;
      best.cost = total;
      best.start = starts;
    }
    return;
  }
  for (int track = from; track < c.tracks; ++track) {
    int taken = c.span[slice][track];
    if (taken <= 0 || track + taken > c.tracks) continue;
    starts.push_back(track);
    search(c, slice + 1, track + taken, total + c.cost[slice][track], starts, best);
    starts.pop_back();
  }
}

Best bruteForce(const Case& c) {
  Best best;
  std::vector<int> starts;
  search(c, 0, 0, 0.0, starts, best);
  return best;
}

std::string describe(const Case& c) {
  std::ostringstream text;
  text << c.slices << " slices on " << c.tracks << " tracks, span";
  for (const auto& row : c.span) {
    text << " [";
    for (int value : row) text << ' ' << value;
    text << " ]";
  }
  text << " cost";
  for (const auto& row : c.cost) {
    text << " [";
    for (double value : row) text << ' ' << value;
    text << " ]";
  }
  return text.str();
}

std::string list(const std::vector<int>& values) {
  std::ostringstream text;
  for (int value : values) text << ' ' << value;
  return text.str();
}

int checked = 0;
int infeasible = 0;
void compare(const Case& c, const std::string& label) {
  Best want = bruteForce(c);
  OrderedAssignment got = assignOrdered(
      c.slices, c.tracks, [&](int s, int t) { return c.span.at(s).at(t); },
      [&](int s, int t) { return c.cost.at(s).at(t); });
  ++checked;
  if (!want.feasible) ++infeasible;
  std::string where = label + ": " + describe(c);
  if (got.feasible != want.feasible) {
    expect(false, where + ": feasible " + std::to_string(got.feasible) + ", brute force " +
                      std::to_string(want.feasible));
    return;
  }
  if (!want.feasible) return;
  expect(std::fabs(got.cost - want.cost) <= 1e-6,
         where + ": cost " + std::to_string(got.cost) + ", brute force " +
             std::to_string(want.cost));
  expect(got.start == want.start,
         where + ": starts" + list(got.start) + ", brute force" + list(want.start));

  // the answer must be an assignment in its own right, with the cost it claims
  if (got.start.size() != static_cast<size_t>(c.slices)) return;
  double total = 0;
  int from = 0;
  for (int s = 0; s < c.slices; ++s) {
    int track = got.start[s];
    bool valid = track >= from && track < c.tracks && c.span[s][track] > 0 &&
                 track + c.span[s][track] <= c.tracks;
    expect(valid, where + ": slice " + std::to_string(s) + " starts on track " +
                      std::to_string(track) + " after track " + std::to_string(from));
    if (!valid) return;
    total += c.cost[s][track];
    from = track + c.span[s][track];
  }
  expect(std::fabs(total - got.cost) <= 1e-6,
         where + ": reported cost " + std::to_string(got.cost) + " against the sum " +
             std::to_string(total) + " of its starts");
}

Case randomCase(std::mt19937& random, int maxSlices, int maxTracks, int maxSpan, bool integral) {
  Case c;
  c.slices = std::uniform_int_distribution<int>(1, maxSlices)(random);
  c.tracks = std::uniform_int_distribution<int>(0, maxTracks)(random);
  std::uniform_int_distribution<int> spanOf(-1, maxSpan);
  std::uniform_int_distribution<int> small(0, 4);
  std::uniform_real_distribution<double> real(0.0, 100.0);
  c.span.assign(c.slices, std::vector<int>(c.tracks));
  c.cost.assign(c.slices, std::vector<double>(c.tracks));
  for (int s = 0; s < c.slices; ++s)
    for (int t = 0; t < c.tracks; ++t) {
      c.span[s][t] = spanOf(random);
      // quarter units add exactly, so equal totals stay equal
      c.cost[s][t] = integral ? 0.25 * small(random) : real(random);
    }
  return c;
}

// every span table of two slices on three tracks with spans 0 to 2, each
// with flat costs (ties everywhere) and with costs that fall along the tracks
void exhaustiveSpans() {
  int cells = 2 * 3;
  int tables = 1;
  for (int i = 0; i < cells; ++i) tables *= 3;
  for (int table = 0; table < tables; ++table) {
    for (int costs = 0; costs < 2; ++costs) {
      Case c;
      c.slices = 2;
      c.tracks = 3;
      c.span.assign(2, std::vector<int>(3));
      c.cost.assign(2, std::vector<double>(3));
      int code = table;
      for (int s = 0; s < 2; ++s)
        for (int t = 0; t < 3; ++t) {
          c.span[s][t] = code % 3;
          code /= 3;
          c.cost[s][t] = costs == 0 ? 1.0 : 3.0 - t;
        }
      compare(c, "exhaustive");
    }
  }
}

// R16: a slice that needs two tracks at their usable width takes both, and
// the next slice starts after them
void capacity() {
  Case c;
  c.slices = 3;
  c.tracks = 6;
  c.span = {{2, 2, 2, 2, 2, 0}, {1, 1, 1, 1, 1, 1}, {1, 1, 1, 1, 1, 1}};
  c.cost = {{0, 1, 2, 3, 4, 5}, {5, 0, 1, 2, 3, 4}, {5, 5, 0, 1, 2, 3}};
  OrderedAssignment got = assignOrdered(
      c.slices, c.tracks, [&](int s, int t) { return c.span[s][t]; },
      [&](int s, int t) { return c.cost[s][t]; });
  expect(got.feasible, "capacity: no assignment");
  if (!got.feasible) return;
  expect(got.start == std::vector<int>({0, 2, 3}),
         "capacity: starts" + list(got.start) + ", expected 0 2 3 (slice 1 cannot take track 1, " +
             "which slice 0 holds)");
  expect(got.cost == 2.0, "capacity: cost " + std::to_string(got.cost) + ", expected 2");
  compare(c, "capacity");
}

// a slice whose span would run past the last track cannot start there
void pastTheEnd() {
  Case c;
  c.slices = 2;
  c.tracks = 4;
  c.span = {{1, 1, 1, 1}, {3, 3, 3, 3}};
  c.cost = {{0, 0, 0, 0}, {0, 0, 0, 0}};
  compare(c, "past the end");
  c.span = {{2, 2, 2, 2}, {3, 3, 3, 3}};
  compare(c, "past the end, infeasible");
}

}  // namespace

int main() {
  exhaustiveSpans();
  capacity();
  pastTheEnd();

  std::mt19937 random(20261222);
  for (int i = 0; i < 20000; ++i) compare(randomCase(random, 4, 9, 3, true), "random quarter costs");
  for (int i = 0; i < 5000; ++i) compare(randomCase(random, 5, 12, 4, false), "random real costs");
  for (int i = 0; i < 2000; ++i) compare(randomCase(random, 6, 14, 2, true), "random long");

  Case none;
  none.slices = 3;
  compare(none, "no tracks");

  std::printf("derive_test: %d cases, %d infeasible\n", checked, infeasible);
  expect(infeasible > 100 && infeasible < checked - 100,
         "test case: " + std::to_string(infeasible) + " of " + std::to_string(checked) +
             " cases infeasible, too few of one kind");
  if (failures > 0) {
    std::printf("derive_test: %d failed\n", failures);
    return 1;
  }
  std::printf("derive_test: passed\n");
  return 0;
}
