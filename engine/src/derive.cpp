#include "derive.h"

#include <algorithm>
#include <limits>

namespace sdp {

// Solved backward, so that best[s][t] is the least cost of slices s.. with
// slice s on track t. Walking forward and taking the first track of least
// cost at every step then gives the earliest starts among equal totals.
OrderedAssignment assignOrdered(int slices, int tracks,
                                const std::function<int(int, int)>& span,
                                const std::function<double(int, int)>& cost) {
  const double inf = std::numeric_limits<double>::infinity();
  OrderedAssignment result;
  if (slices <= 0) {
    result.feasible = true;
    return result;
  }
  if (tracks <= 0) return result;

  std::vector<std::vector<double>> best(slices, std::vector<double>(tracks, inf));
  std::vector<std::vector<int>> ends(slices, std::vector<int>(tracks, 0));
  // least cost of slices s.. starting at or after track t
  std::vector<double> after(tracks + 1, inf), nextAfter(tracks + 1, inf);
  for (int s = slices - 1; s >= 0; --s) {
    for (int t = 0; t < tracks; ++t) {
      int taken = span(s, t);
      if (taken <= 0 || taken > tracks - t) continue;
      int end = t + taken;
      double rest = 0;
      if (s + 1 < slices) {
        rest = after[end];
        if (rest == inf) continue;
      }
      double here = cost(s, t);
      if (here == inf) continue;
      best[s][t] = here + rest;
      ends[s][t] = end;
    }
    nextAfter[tracks] = inf;
    for (int t = tracks - 1; t >= 0; --t) nextAfter[t] = std::min(best[s][t], nextAfter[t + 1]);
    after.swap(nextAfter);
  }
  if (after[0] == inf) return result;

  result.feasible = true;
  result.cost = after[0];
  int from = 0;
  for (int s = 0; s < slices; ++s) {
    // first track at or after `from` with the least cost of slices s..
    int chosen = -1;
    double least = inf;
    for (int t = from; t < tracks; ++t)
      if (best[s][t] < least) least = best[s][t], chosen = t;
    result.start.push_back(chosen);
    from = ends[s][chosen];
  }
  return result;
}

}  // namespace sdp
