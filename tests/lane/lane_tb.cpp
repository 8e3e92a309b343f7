#include "Vflx_divider_lane.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr uint32_t COUNT_MAX = (1u << 14) - 1;
constexpr uint32_t DEAD_MAX = (1u << 16) - 1;
constexpr int64_t SUM_LIMIT = int64_t(1) << 30;
constexpr int LATENCY_LIMIT = 20;

struct Pixel {
  uint32_t count;
  uint32_t sum;
  uint32_t dead_time;
};

uint32_t expected_flux(const Pixel& pixel) {
  if (pixel.count == 0) {
    return 0;
  }
  int64_t difference = int64_t(pixel.sum) - int64_t(pixel.count) * int64_t(pixel.dead_time);
  if (difference <= 0) {
    return 65535;
  }
  uint64_t quotient = (uint64_t(pixel.count) << 16) / uint64_t(difference);
  return quotient > 65535 ? 65535 : uint32_t(quotient);
}

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed) {
    lane_.clk = 0;
    lane_.rst_n = 0;
    lane_.in_valid = 0;
    lane_.eval();
  }

  // one rising edge with the given inputs, then the output check
  void step(bool valid, const Pixel& pixel, bool reset = false) {
    lane_.clk = 0;
    lane_.eval();
    lane_.rst_n = reset ? 0 : 1;
    lane_.in_valid = valid;
    lane_.in_count = pixel.count;
    lane_.in_sum = pixel.sum;
    lane_.in_dead_time = pixel.dead_time;
    if (reset) {
      pending_.clear();
    } else if (valid) {
      pending_.push_back({pixel, cycle_});
    }

    lane_.clk = 1;
    lane_.eval();
    cycle_++;

    if (lane_.out_valid) {
      if (pending_.empty()) {
        fail("out_valid with no pixel in flight", nullptr);
        return;
      }
      Entry entry = pending_.front();
      pending_.pop_front();
      int latency = int(cycle_ - entry.cycle);
      if (latency_ < 0) {
        latency_ = latency;
        if (latency_ > LATENCY_LIMIT) {
          fail("latency above the limit", &entry.pixel);
        }
      } else if (latency != latency_) {
        fail("latency changed", &entry.pixel);
      }
      uint32_t expected = expected_flux(entry.pixel);
      checked_++;
      if (lane_.out_flux != expected) {
        char text[160];
        std::snprintf(text, sizeof text, "flux %u, expected %u", unsigned(lane_.out_flux), expected);
        fail(text, &entry.pixel);
      }
    } else if (!pending_.empty() && latency_ >= 0 && int(cycle_ - pending_.front().cycle) >= latency_) {
      fail("out_valid missing", &pending_.front().pixel);
      pending_.pop_front();
    }
  }

  // stream a set of pixels, with idle cycles when gaps is set
  void run(const std::vector<Pixel>& pixels, bool gaps) {
    std::bernoulli_distribution idle(0.2);
    for (const Pixel& pixel : pixels) {
      while (gaps && idle(random_)) {
        step(false, random_pixel());
      }
      step(true, pixel);
    }
  }

  void drain() {
    for (int i = 0; i <= LATENCY_LIMIT + 1; i++) {
      step(false, random_pixel());
    }
    if (!pending_.empty()) {
      fail("pixels left in flight", &pending_.front().pixel);
    }
  }

  Pixel random_pixel() {
    return {uint32_t(random_() & COUNT_MAX), uint32_t(random_() & (SUM_LIMIT - 1)),
            uint32_t(random_() & DEAD_MAX)};
  }

  std::mt19937_64& random() { return random_; }
  uint64_t checked() const { return checked_; }
  uint64_t errors() const { return errors_; }
  int latency() const { return latency_; }

 private:
  struct Entry {
    Pixel pixel;
    uint64_t cycle;
  };

  void fail(const char* text, const Pixel* pixel) {
    errors_++;
    if (errors_ <= 10) {
      if (pixel != nullptr) {
        std::printf("FAIL cycle %" PRIu64 ": %s (count %u, sum %u, dead time %u)\n", cycle_, text,
                    pixel->count, pixel->sum, pixel->dead_time);
      } else {
        std::printf("FAIL cycle %" PRIu64 ": %s\n", cycle_, text);
      }
    }
  }

  Vflx_divider_lane lane_;
  std::mt19937_64 random_;
  std::deque<Entry> pending_;
  uint64_t cycle_ = 0;
  uint64_t checked_ = 0;
  uint64_t errors_ = 0;
  int latency_ = -1;
};

// pixel with a chosen D, or none when the sum would not fit in 30 bits
bool make_pixel(uint32_t count, uint32_t dead_time, int64_t difference, Pixel& pixel) {
  int64_t sum = difference + int64_t(count) * dead_time;
  if (sum < 0 || sum >= SUM_LIMIT) {
    return false;
  }
  pixel = {count, uint32_t(sum), dead_time};
  return true;
}

std::vector<Pixel> corner_pixels(std::mt19937_64& random) {
  std::vector<uint32_t> counts = {0, 1, 2, 3, 5, 7, 255, 256, 1000, 4095, 8191, 8192, 16381, 16382, 16383};
  for (int i = 0; i < 14; i++) {
    counts.push_back(1u << i);
    counts.push_back((1u << i) + 1);
  }
  for (int i = 0; i < 8; i++) {
    counts.push_back(uint32_t(random() % (COUNT_MAX + 1)));
  }
  std::vector<uint32_t> dead_times = {0, 1, 2, 100, 1000, 32768, 65534, 65535};
  for (int i = 0; i < 4; i++) {
    dead_times.push_back(uint32_t(random() & DEAD_MAX));
  }

  std::vector<Pixel> pixels;
  Pixel pixel;
  for (uint32_t count : counts) {
    std::vector<int64_t> differences = {-(SUM_LIMIT - 1), -65536, -2, -1, 0, 1, 2, 3,
                                        int64_t(count) - 1, int64_t(count), int64_t(count) + 1,
                                        int64_t(count) + 2, int64_t(count) + 3, 2 * int64_t(count),
                                        2 * int64_t(count) + 1, SUM_LIMIT - 1, SUM_LIMIT - 2,
                                        SUM_LIMIT - 1 - count, SUM_LIMIT / 2 + 1};
    for (int power = 0; power < 30; power++) {
      differences.push_back((int64_t(1) << power) - 1);
      differences.push_back(int64_t(1) << power);
      differences.push_back((int64_t(1) << power) + 1);
    }
    // quotients at and around 65535, and around a few other values
    uint64_t numerator = uint64_t(count) << 16;
    for (uint64_t quotient : {1ull, 2ull, 3ull, 255ull, 256ull, 32768ull, 65532ull, 65533ull, 65534ull,
                              65535ull, 65536ull}) {
      int64_t difference = int64_t(numerator / quotient);
      for (int64_t delta = -2; delta <= 2; delta++) {
        differences.push_back(difference + delta);
      }
    }
    for (uint32_t dead_time : dead_times) {
      for (int64_t difference : differences) {
        if (make_pixel(count, dead_time, difference, pixel)) {
          pixels.push_back(pixel);
        }
      }
    }
    // the raw extremes of the inputs
    for (uint32_t sum : {0u, 1u, uint32_t(SUM_LIMIT - 1)}) {
      for (uint32_t dead_time : dead_times) {
        pixels.push_back({count, sum, dead_time});
      }
    }
  }
  return pixels;
}

// D at and beside every seed-table boundary, for every length of D
std::vector<Pixel> table_pixels(std::mt19937_64& random) {
  std::vector<Pixel> pixels;
  Pixel pixel;
  for (int length = 2; length <= 30; length++) {
    for (int64_t index = 0; index < 512; index++) {
      int64_t base = length >= 10 ? (512 + index) << (length - 10) : (int64_t(1) << (length - 1)) + index;
      if (base >= (int64_t(1) << length)) {
        continue;
      }
      for (int64_t delta = -1; delta <= 1; delta++) {
        int64_t difference = base + delta;
        if (difference < 1) {
          continue;
        }
        uint32_t limit = uint32_t(std::min<int64_t>(COUNT_MAX, difference - 1));
        std::vector<uint32_t> counts = {limit};
        if (limit > 0) {
          counts.push_back(1 + uint32_t(random() % limit));
        }
        for (uint32_t count : counts) {
          uint32_t dead_time = uint32_t(random() % 4 == 0 ? random() & DEAD_MAX : 0);
          if (!make_pixel(count, dead_time, difference, pixel)) {
            make_pixel(count, 0, difference, pixel);
          }
          pixels.push_back(pixel);
        }
      }
    }
  }
  return pixels;
}

// every D in a window above the count, where the quotients are largest
std::vector<Pixel> dense_pixels() {
  std::vector<Pixel> pixels;
  for (int64_t difference = COUNT_MAX - 4; difference < COUNT_MAX + (int64_t(1) << 20); difference++) {
    pixels.push_back({COUNT_MAX, uint32_t(difference), 0});
  }
  for (uint32_t count = 1; count <= COUNT_MAX; count++) {
    for (uint32_t offset = 0; offset < 40; offset++) {
      pixels.push_back({count, count + offset, 0});
    }
  }
  return pixels;
}

// count * 2^16 / D within 1/32 of an integer, with large quotients, where a wrong estimate shows
std::vector<Pixel> boundary_pixels() {
  std::vector<Pixel> pixels;
  for (int64_t count = COUNT_MAX; count >= 64; count -= 499) {
    uint64_t numerator = uint64_t(count) << 16;
    for (uint64_t difference = count + 1; difference <= numerator / 1024; difference++) {
      uint64_t remainder = numerator % difference;
      if (remainder < difference / 32 || remainder >= difference - difference / 32) {
        pixels.push_back({uint32_t(count), uint32_t(difference), 0});
      }
    }
  }
  return pixels;
}

std::vector<Pixel> random_pixels(std::mt19937_64& random, size_t number) {
  std::vector<Pixel> pixels;
  pixels.reserve(number);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  Pixel pixel;
  while (pixels.size() < number) {
    switch (pixels.size() % 5) {
      case 0: {
        // raw uniform inputs, mostly D <= 0
        pixels.push_back({uint32_t(random() & COUNT_MAX), uint32_t(random() & (SUM_LIMIT - 1)),
                          uint32_t(random() & DEAD_MAX)});
        break;
      }
      case 1: {
        // photon statistics: a mean interval and a dead time below it
        uint32_t count = 1 + uint32_t(random() % COUNT_MAX);
        double interval = std::exp2(unit(random) * 16.0);
        uint32_t dead_time = uint32_t(unit(random) * interval);
        double sum = count * interval * (0.8 + 0.4 * unit(random));
        if (sum >= double(SUM_LIMIT - 1)) {
          sum = double(SUM_LIMIT - 1);
        }
        pixels.push_back({count, uint32_t(sum), dead_time});
        break;
      }
      case 2: {
        // D and count spread evenly over their lengths
        int64_t difference = int64_t(std::exp2(unit(random) * 30.0));
        uint32_t count = uint32_t(std::exp2(unit(random) * 14.0)) & COUNT_MAX;
        uint32_t dead_time = uint32_t(random() & DEAD_MAX) >> (random() % 17);
        if (!make_pixel(count, dead_time, difference, pixel)) {
          make_pixel(count, 0, difference, pixel);
        }
        pixels.push_back(pixel);
        break;
      }
      case 3: {
        // count * 2^16 / D at or just below an integer
        uint32_t count = 1 + uint32_t(random() % COUNT_MAX);
        uint64_t numerator = uint64_t(count) << 16;
        uint64_t quotient = 1 + random() % 65534;
        int64_t difference = int64_t(numerator / quotient) + int64_t(random() % 3) - 1;
        if (difference < 1) {
          difference = 1;
        }
        if (!make_pixel(count, uint32_t(random() & 0xff), difference, pixel)) {
          make_pixel(count, 0, difference, pixel);
        }
        pixels.push_back(pixel);
        break;
      }
      default: {
        // D a little above the count, small dead time
        uint32_t count = 1 + uint32_t(random() % COUNT_MAX);
        int64_t difference = count + int64_t(random() % (uint64_t(count) * 4 + 8));
        if (!make_pixel(count, uint32_t(random() % 64), difference, pixel)) {
          make_pixel(count, 0, difference, pixel);
        }
        pixels.push_back(pixel);
        break;
      }
    }
  }
  return pixels;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  size_t random_number = 4000000;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument.rfind("+seed=", 0) == 0) {
      seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    } else if (argument.rfind("+random=", 0) == 0) {
      random_number = std::strtoull(argument.c_str() + 8, nullptr, 0);
    }
  }

  Bench bench(seed);
  Pixel idle = {0, 0, 0};

  // reset
  for (int i = 0; i < 4; i++) {
    bench.step(i % 2 == 0, bench.random_pixel(), true);
  }

  struct Group {
    const char* name;
    std::vector<Pixel> pixels;
    bool gaps;
  };
  std::vector<Group> groups;
  groups.push_back({"corners", corner_pixels(bench.random()), true});
  groups.push_back({"table", table_pixels(bench.random()), false});
  groups.push_back({"dense", dense_pixels(), false});
  groups.push_back({"boundary", boundary_pixels(), false});
  groups.push_back({"random", random_pixels(bench.random(), random_number), false});

  int failed_groups = 0;
  for (const Group& group : groups) {
    uint64_t errors_before = bench.errors();
    uint64_t checked_before = bench.checked();
    bench.run(group.pixels, group.gaps);
    bench.drain();
    uint64_t errors = bench.errors() - errors_before;
    std::printf("%-8s %9" PRIu64 " pixels, %" PRIu64 " errors\n", group.name,
                bench.checked() - checked_before, errors);
    if (errors != 0 || bench.checked() - checked_before != group.pixels.size()) {
      failed_groups++;
    }
  }

  // a reset with the pipeline full drops every pixel in flight
  {
    uint64_t errors_before = bench.errors();
    std::vector<Pixel> pixels = random_pixels(bench.random(), 64);
    bench.run(pixels, false);
    bench.step(true, pixels[0], true);
    bench.step(false, idle, true);
    bench.run(pixels, true);
    bench.drain();
    uint64_t errors = bench.errors() - errors_before;
    std::printf("%-8s %9d pixels, %" PRIu64 " errors\n", "reset", 64, errors);
    if (errors != 0) {
      failed_groups++;
    }
  }

  std::printf("latency %d cycles, %" PRIu64 " pixels checked\n", bench.latency(), bench.checked());
  std::printf("%d passed, %d failed\n", int(groups.size()) + 1 - failed_groups, failed_groups);
  return failed_groups == 0 ? 0 : 1;
}
