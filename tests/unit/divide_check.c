/* Exhaustive check of the rounded division in tsdf_update, using the table
 * exactly as the RTL file holds it. */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define WEIGHTS 256

static int table_shift[WEIGHTS];
static int64_t table_recip[WEIGHTS];

static int read_table(const char *path)
{
  char line[512];
  int seen[WEIGHTS] = {0};
  int entries = 0;
  FILE *file = fopen(path, "r");

  if (!file) {
    printf("FAIL cannot read %s\n", path);
    return 0;
  }
  while (fgets(line, sizeof line, file)) {
    int weight, shift;
    long recip;
    const char *entry = strstr(line, "8'd");
    if (!entry || !strstr(line, "divide_entry ="))
      continue;
    if (sscanf(entry, "8'd%d: divide_entry = {4'd%d, 17'd%ld};", &weight, &shift, &recip) != 3 ||
        weight < 0 || weight >= WEIGHTS || seen[weight]) {
      printf("FAIL unreadable or repeated table line: %s", line);
      fclose(file);
      return 0;
    }
    seen[weight] = 1;
    table_shift[weight] = shift;
    table_recip[weight] = recip;
    entries++;
  }
  fclose(file);
  if (entries != WEIGHTS) {
    printf("FAIL %d table entries in %s, expected %d\n", entries, path, WEIGHTS);
    return 0;
  }
  return 1;
}

static int64_t floor_div(int64_t n, int64_t d)
{
  int64_t q = n / d;
  if (n % d != 0 && n < 0)
    q--;
  return q;
}

/* D' as the RTL computes it, from D, W and M = d - D */
static int64_t hardware(int64_t distance, int weight, int64_t difference)
{
  int64_t count = weight + 1;
  int negative = difference < 0;
  int64_t dividend = negative ? ~difference : difference;
  int64_t magnitude = ((dividend * table_recip[weight]) >> 16) >> table_shift[weight];
  int64_t quotient = negative ? ~magnitude : magnitude;
  int64_t floor_sum = distance + quotient;
  int64_t remainder = (difference - quotient * count) & 511;
  int up = 2 * remainder > count || (2 * remainder == count && (floor_sum & 1));
  return floor_sum + up;
}

/* D' straight from the specification: N / (W + 1) rounded half to even */
static int64_t reference(int64_t distance, int weight, int64_t difference)
{
  int64_t count = weight + 1;
  int64_t n = weight * distance + distance + difference;
  int64_t q = floor_div(n, count);
  int64_t r = n - q * count;
  return q + (2 * r > count || (2 * r == count && (q & 1)));
}

int main(int argc, char **argv)
{
  static const int64_t distances[] = {0, 1, -32768, 32767};
  long checked = 0;
  long errors = 0;

  if (argc != 2) {
    printf("FAIL usage: divide_check RTL_FILE\n");
    return 1;
  }
  if (!read_table(argv[1]))
    return 1;

  /* Every W and every M in -2^16 .. 2^16 - 1, which holds all reachable
   * values, for both parities of D. */
  for (int weight = 0; weight < WEIGHTS; weight++) {
    for (int64_t difference = -65536; difference < 65536; difference++) {
      for (int i = 0; i < 4; i++) {
        int64_t got = hardware(distances[i], weight, difference);
        int64_t want = reference(distances[i], weight, difference);
        checked++;
        if (got != want) {
          errors++;
          if (errors <= 10)
            printf("MISMATCH W %d D %lld M %lld: table gives %lld, expected %lld\n", weight,
                   (long long)distances[i], (long long)difference, (long long)got, (long long)want);
        }
      }
    }
  }

  printf("divide_check: %ld cases, %ld errors\n", checked, errors);
  if (errors != 0) {
    printf("FAIL divide_check\n");
    return 1;
  }
  printf("PASS divide_check\n");
  return 0;
}
