// Shared pieces of the arithmetic unit tests
#ifndef UNIT_COMMON_H
#define UNIT_COMMON_H

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <regex>
#include <sstream>
#include <string>

struct Random {
  uint64_t state;

  explicit Random(uint64_t seed) : state(seed) {}

  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t word() { return (uint32_t)next(); }

  // uniform in lo .. hi, both included
  int64_t range(int64_t lo, int64_t hi) {
    return lo + (int64_t)(next() % (uint64_t)(hi - lo + 1));
  }

  bool chance(int percent) { return (int)(next() % 100) < percent; }
};

struct Options {
  long vectors = 300000;
  uint64_t seed = 1;
  std::string package = "rtl/tsdf_pkg.sv";
};

inline Options parse_options(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    const char *arg = argv[i];
    if (!strncmp(arg, "--vectors=", 10))
      options.vectors = atol(arg + 10);
    else if (!strncmp(arg, "--seed=", 7))
      options.seed = strtoull(arg + 7, nullptr, 0);
    else if (!strncmp(arg, "--package=", 10))
      options.package = arg + 10;
  }
  return options;
}

// The latency is read from the package so that a stale value there fails here.
inline int package_latency(const std::string &path, const std::string &name) {
  std::ifstream file(path);
  if (!file) {
    fprintf(stderr, "FAIL cannot read %s\n", path.c_str());
    exit(1);
  }
  std::stringstream text;
  text << file.rdbuf();
  std::smatch match;
  std::string content = text.str();
  std::regex pattern("localparam\\s+int\\s+" + name + "\\s*=\\s*([0-9]+)\\s*;");
  if (!std::regex_search(content, match, pattern)) {
    fprintf(stderr, "FAIL %s not found in %s\n", name.c_str(), path.c_str());
    exit(1);
  }
  return atoi(match[1].str().c_str());
}

#endif
