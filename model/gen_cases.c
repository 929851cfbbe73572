#define _POSIX_C_SOURCE 200809L

#include <errno.h>
#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "tsdf_model.h"
#include "tsdf_volume.h"

/* script operations */
enum {
  OP_END = 0x00,
  OP_APB_WRITE = 0x01,
  OP_APB_READ = 0x02,
  OP_COMMIT = 0x03,
  OP_WAIT_COMMIT = 0x04,
  OP_WINDOW = 0x10,
  OP_LIST = 0x11,
  OP_WAIT_PASSES = 0x20,
  OP_WAIT_IDLE = 0x21,
  OP_WAIT_CYCLES = 0x22,
  OP_WAIT_ENTRY = 0x23,
  OP_RESET_CORE = 0x30,
  OP_RESET_APB = 0x31,
  OP_EXPECT_COUNTS = 0x40,
  OP_EXPECT_READS = 0x41,
  OP_POOL_STALE = 0x50
};

/* registers */
enum {
  REG_ID = 0x000,
  REG_CTRL = 0x004,
  REG_STATUS = 0x008,
  REG_IRQ_STATUS = 0x00C,
  REG_IRQ_ENABLE = 0x010,
  REG_DROP_COUNT = 0x014,
  REG_CONFIG = 0x040
};

/* checks that RESET_CORE and COMMIT ask for in argument A */
enum {
  CHECK_OPEN = 0x1,   /* a pass running with a write-back open, seen at the ports */
  CHECK_LANES = 0x2   /* every lane mid-brick, held by the bound assertions */
};

#define ID_VALUE 0x54534446u
#define RESET_CYCLES 8
#define SNAPSHOT_CYCLES 200
#define HANDSHAKE_CYCLES 64

/* lanes of the block, as the RTL package sets them */
#define LANES 4

/* Lane timing with a fabric that never stalls, in clk cycles. A brick's first
   issue waits for 256 - LATE of its words, streamed in one an odd cycle, and
   LATE is half the issue-to-write latency of the lane's pipeline (5 cycles of
   projection, 3 of depth read, 7 of update, the odd voxel and the write
   register). The first issue of a pass's first brick thus follows the
   acceptance of its entry by the stream-in and about 35 cycles of lookup,
   origin and first beat. The dispatcher hands out one brick every 23 cycles,
   to the lanes in turn, and a lane issues its bricks back to back, one voxel
   pair every other cycle. */
#define PIPELINE_CYCLES (5 + 3 + 7 + 1 + 1)
#define LATE ((PIPELINE_CYCLES - 1) / 2)
#define FIRST_ISSUE_CYCLES (2 * (256 - LATE) + 35)
#define BRICK_CYCLES 512
#define DISPATCH_CYCLES 23
/* APB write of CTRL and the request's synchronizer */
#define COMMIT_CYCLES 17

static int verbose;

static void fail(const char *message)
{
  fprintf(stderr, "gen_cases: %s\n", message);
  exit(1);
}

static void *grow(void *data, int *room, int need, size_t size)
{
  if (need <= *room)
    return data;
  while (*room < need)
    *room = *room ? 2 * *room : 64;
  data = realloc(data, (size_t)*room * size);
  if (!data)
    fail("out of memory");
  return data;
}

/* deterministic random numbers */
static uint32_t next_random(uint32_t *state)
{
  uint32_t x = *state;

  x ^= x << 13;
  x ^= x >> 17;
  x ^= x << 5;
  *state = x;
  return x;
}

static uint32_t mix(uint32_t a, uint32_t b, uint32_t c)
{
  uint32_t h = a * 0x9E3779B1u ^ b * 0x85EBCA77u ^ c * 0xC2B2AE3Du;

  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 12;
  h *= 0x297A2D39u;
  h ^= h >> 15;
  return h;
}

/* vectors */
typedef struct {
  double x, y, z;
} vec3_t;

static vec3_t vec(double x, double y, double z)
{
  vec3_t v = {x, y, z};

  return v;
}

static vec3_t add(vec3_t a, vec3_t b)
{
  return vec(a.x + b.x, a.y + b.y, a.z + b.z);
}

static vec3_t sub(vec3_t a, vec3_t b)
{
  return vec(a.x - b.x, a.y - b.y, a.z - b.z);
}

static vec3_t scale(vec3_t a, double k)
{
  return vec(a.x * k, a.y * k, a.z * k);
}

static double dot(vec3_t a, vec3_t b)
{
  return a.x * b.x + a.y * b.y + a.z * b.z;
}

static vec3_t cross(vec3_t a, vec3_t b)
{
  return vec(a.y * b.z - a.z * b.y, a.z * b.x - a.x * b.z, a.x * b.y - a.y * b.x);
}

static vec3_t normalize(vec3_t a)
{
  return scale(a, 1.0 / sqrt(dot(a, a)));
}

/* camera and configuration */
typedef struct {
  vec3_t center;
  double rot[3][3];
  double fx, fy, cx, cy;
  double voxel, mu, znear;
} camera_t;

static void camera_look(camera_t *camera, vec3_t center, vec3_t target, vec3_t down)
{
  vec3_t z = normalize(sub(target, center));
  vec3_t x = normalize(cross(down, z));
  vec3_t y = cross(z, x);

  camera->center = center;
  camera->rot[0][0] = x.x;
  camera->rot[0][1] = x.y;
  camera->rot[0][2] = x.z;
  camera->rot[1][0] = y.x;
  camera->rot[1][1] = y.y;
  camera->rot[1][2] = y.z;
  camera->rot[2][0] = z.x;
  camera->rot[2][1] = z.y;
  camera->rot[2][2] = z.z;
}

static void camera_optics(camera_t *camera, double focal, double cx, double cy,
                          double voxel, double mu_voxels, double znear)
{
  camera->fx = focal;
  camera->fy = focal;
  camera->cx = cx;
  camera->cy = cy;
  camera->voxel = voxel;
  camera->mu = mu_voxels * voxel;
  camera->znear = znear;
}

static uint32_t float_word(double value)
{
  float single = (float)value;
  uint32_t word;

  memcpy(&word, &single, sizeof word);
  return word;
}

static void camera_words(const camera_t *camera, uint32_t words[CFG_WORDS])
{
  int row, c;

  for (row = 0; row < 3; row++) {
    double t = 0.0;

    for (c = 0; c < 3; c++) {
      words[CFG_R00 + 3 * row + c] = float_word(camera->rot[row][c]);
      t -= camera->rot[row][c] * (c == 0 ? camera->center.x : c == 1 ? camera->center.y : camera->center.z);
    }
    words[CFG_T0 + row] = float_word(t);
  }
  words[CFG_FX] = float_word(camera->fx);
  words[CFG_FY] = float_word(camera->fy);
  words[CFG_CX] = float_word(camera->cx);
  words[CFG_CY] = float_word(camera->cy);
  words[CFG_VOXEL] = float_word(camera->voxel);
  words[CFG_MU] = float_word(camera->mu);
  words[CFG_ZNEAR] = float_word(camera->znear);
}

/* ray of a pixel centre in world coordinates, scaled so that its camera Z is 1 */
static vec3_t camera_ray(const camera_t *camera, double u, double v)
{
  double xc = (u - camera->cx) / camera->fx;
  double yc = (v - camera->cy) / camera->fy;

  return vec(camera->rot[0][0] * xc + camera->rot[1][0] * yc + camera->rot[2][0],
             camera->rot[0][1] * xc + camera->rot[1][1] * yc + camera->rot[2][1],
             camera->rot[0][2] * xc + camera->rot[1][2] * yc + camera->rot[2][2]);
}

/* Scenes are convex rooms: the camera is inside every plane (normal . p < offset)
   and sees the nearest plane that a ray leaves through. */
typedef struct {
  vec3_t normal;
  double offset;
} plane_t;

typedef struct {
  int count;
  plane_t plane[8];
  double noise;       /* metres, peak */
  int holes;          /* one pixel in this many has no measurement (0 for none) */
  uint32_t seed;
} scene_t;

static void scene_plane(scene_t *scene, vec3_t normal, vec3_t point)
{
  plane_t *plane = &scene->plane[scene->count++];

  plane->normal = normalize(normal);
  plane->offset = dot(plane->normal, point);
}

static void scene_box(scene_t *scene, vec3_t low, vec3_t high)
{
  scene_plane(scene, vec(-1, 0, 0), low);
  scene_plane(scene, vec(0, -1, 0), low);
  scene_plane(scene, vec(0, 0, -1), low);
  scene_plane(scene, vec(1, 0, 0), high);
  scene_plane(scene, vec(0, 1, 0), high);
  scene_plane(scene, vec(0, 0, 1), high);
}

/* depth window, 2^-12 m units, 0 where there is no measurement */
static void render(const scene_t *scene, const camera_t *camera, unsigned u0, unsigned v0,
                   uint16_t depth[TSDF_PIXELS])
{
  int du, dv, n;

  for (dv = 0; dv < 32; dv++) {
    for (du = 0; du < 32; du++) {
      unsigned u = u0 + du, v = v0 + dv;
      vec3_t ray = camera_ray(camera, u + 0.5, v + 0.5);
      double best = 0.0, value;
      uint32_t h = mix(u, v, scene->seed);

      for (n = 0; n < scene->count; n++) {
        const plane_t *plane = &scene->plane[n];
        double along = dot(plane->normal, ray);
        double t;

        if (along <= 1e-12)
          continue;
        t = (plane->offset - dot(plane->normal, camera->center)) / along;
        if (t > 0.0 && (best == 0.0 || t < best))
          best = t;
      }

      depth[32 * dv + du] = 0;
      if (best == 0.0)
        continue;
      if (scene->holes && h % (uint32_t)scene->holes == 0)
        continue;
      best += scene->noise * ((double)(h >> 8) / 8388608.0 - 1.0);
      value = floor(best * 4096.0 + 0.5);
      if (value >= 1.0 && value <= 65534.0)
        depth[32 * dv + du] = (uint16_t)value;
    }
  }
}

/* one window of one frame */
typedef struct {
  camera_t camera;
  const scene_t *scene;
  unsigned u0, v0;
  uint16_t depth[TSDF_PIXELS];
  uint32_t words[CFG_WORDS];
  tsdf_frame_t frame;
} view_t;

static void view_make(view_t *view, const camera_t *camera, const scene_t *scene,
                      unsigned u0, unsigned v0)
{
  view->camera = *camera;
  view->scene = scene;
  view->u0 = u0;
  view->v0 = v0;
  render(scene, camera, u0, v0, view->depth);
  camera_words(camera, view->words);
  tsdf_frame_constants(view->words, &view->frame);
}

/* blocks around the measured surface, with what one fuse of an empty brick does */
typedef struct {
  int bx, by, bz;
  tsdf_fuse_stats_t stats;
} block_t;

static int block_order(const void *a, const void *b)
{
  const block_t *x = a, *y = b;

  if (x->bz != y->bz)
    return x->bz < y->bz ? -1 : 1;
  if (x->by != y->by)
    return x->by < y->by ? -1 : 1;
  if (x->bx != y->bx)
    return x->bx < y->bx ? -1 : 1;
  return 0;
}

static int in_range(int b)
{
  return b >= -256 && b <= 255;
}

static void block_stats(const view_t *view, int bx, int by, int bz, tsdf_fuse_stats_t *stats)
{
  uint32_t brick[TSDF_VOXELS];

  memset(brick, 0, sizeof brick);
  tsdf_fuse_brick(&view->frame, bx, by, bz, view->depth, view->u0, view->v0, brick,
                  NULL, stats);
}

static int survey(const view_t *view, block_t **result)
{
  double brick = 8.0 * view->camera.voxel;
  block_t *blocks = NULL;
  int room = 0, count = 0, unique = 0, p, n, a, b, c;

  for (p = 0; p < TSDF_PIXELS; p++) {
    vec3_t ray, point;
    int bx, by, bz;

    if (!view->depth[p])
      continue;
    ray = camera_ray(&view->camera, view->u0 + (p & 31) + 0.5, view->v0 + (p >> 5) + 0.5);
    point = add(view->camera.center, scale(ray, view->depth[p] / 4096.0));
    bx = (int)floor(point.x / brick);
    by = (int)floor(point.y / brick);
    bz = (int)floor(point.z / brick);
    for (a = -1; a <= 1; a++)
      for (b = -1; b <= 1; b++)
        for (c = -1; c <= 1; c++) {
          if (!in_range(bx + a) || !in_range(by + b) || !in_range(bz + c))
            continue;
          blocks = grow(blocks, &room, count + 1, sizeof *blocks);
          blocks[count].bx = bx + a;
          blocks[count].by = by + b;
          blocks[count].bz = bz + c;
          count++;
        }
  }

  if (count)
    qsort(blocks, count, sizeof *blocks, block_order);
  for (n = 0; n < count; n++)
    if (unique == 0 || block_order(&blocks[n], &blocks[unique - 1]) != 0)
      blocks[unique++] = blocks[n];
  for (n = 0; n < unique; n++)
    block_stats(view, blocks[n].bx, blocks[n].by, blocks[n].bz, &blocks[n].stats);

  *result = blocks;
  return unique;
}

static void shuffle(block_t *blocks, int count, uint32_t *rng)
{
  int n;

  for (n = count - 1; n > 0; n--) {
    int m = (int)(next_random(rng) % (uint32_t)(n + 1));
    block_t swap = blocks[n];

    blocks[n] = blocks[m];
    blocks[m] = swap;
  }
}

/* Brick list of a view: bricks with near-surface voxels, bricks that are only
   inside the frustum (free space and truncation band) and bricks beside it. */
static int pick_blocks(const view_t *view, int near_max, int band_max, int outside_max,
                       uint32_t seed, uint64_t *entries)
{
  block_t *blocks, *near, *band, *outside, *chosen;
  int count = survey(view, &blocks);
  int near_count = 0, band_count = 0, outside_count = 0, total = 0, n;
  uint32_t rng = seed | 1;

  near = malloc((count + 1) * sizeof *near);
  band = malloc((count + 1) * sizeof *band);
  outside = malloc((count + 1) * sizeof *outside);
  chosen = malloc((count + 1) * sizeof *chosen);
  if (!near || !band || !outside || !chosen)
    fail("out of memory");

  for (n = 0; n < count; n++) {
    if (blocks[n].stats.near)
      near[near_count++] = blocks[n];
    else if (blocks[n].stats.inside)
      band[band_count++] = blocks[n];
    else
      outside[outside_count++] = blocks[n];
  }
  shuffle(near, near_count, &rng);
  shuffle(band, band_count, &rng);
  shuffle(outside, outside_count, &rng);

  for (n = 0; n < near_count && n < near_max; n++)
    chosen[total++] = near[n];
  for (n = 0; n < band_count && n < band_max; n++)
    chosen[total++] = band[n];
  for (n = 0; n < outside_count && n < outside_max; n++)
    chosen[total++] = outside[n];
  shuffle(chosen, total, &rng);

  for (n = 0; n < total; n++)
    entries[n] = tsdf_entry(chosen[n].bx, chosen[n].by, chosen[n].bz, 1);

  if (verbose)
    fprintf(stderr, "  window (%u, %u): %d near, %d band, %d outside; listed %d\n",
            view->u0, view->v0, near_count, band_count, outside_count, total);

  free(blocks);
  free(near);
  free(band);
  free(outside);
  free(chosen);
  return total;
}

/* test case under construction */
typedef struct {
  uint8_t code;
  uint32_t a, b, c, d;
} op_t;

typedef struct {
  const char *name;
  op_t *ops;
  int op_count, op_room;
  uint16_t (*windows)[TSDF_PIXELS];
  int window_count, window_room;
  uint64_t *entries;
  int entry_count, entry_room;
  uint16_t (*models)[TSDF_PIXELS];
  int model_count, model_room;
  tsdf_volume_t volume;
  uint32_t apb[CFG_WORDS];
  uint8_t touched[TSDF_INDICES];
  uint8_t extra[TSDF_INDICES];
  int sample_only;
  long fused;
} test_case_t;

static void case_begin(test_case_t *test, const char *name)
{
  memset(test, 0, sizeof *test);
  test->name = name;
  if (tsdf_volume_init(&test->volume))
    fail("out of memory");
  if (verbose)
    fprintf(stderr, "%s\n", name);
}

static void op_checked(test_case_t *test, uint8_t code, uint32_t a, uint32_t b, uint32_t c, uint32_t d)
{
  test->ops = grow(test->ops, &test->op_room, test->op_count + 1, sizeof *test->ops);
  test->ops[test->op_count].code = code;
  test->ops[test->op_count].a = a & 0xFFFFFFu;
  test->ops[test->op_count].b = b;
  test->ops[test->op_count].c = c;
  test->ops[test->op_count].d = d;
  test->op_count++;
}

static void op(test_case_t *test, uint8_t code, uint32_t b, uint32_t c, uint32_t d)
{
  op_checked(test, code, 0, b, c, d);
}

static void apb_write(test_case_t *test, uint32_t address, uint32_t value, int refused)
{
  op(test, OP_APB_WRITE, address, value, (uint32_t)refused);
  if (!refused && address >= REG_CONFIG && address < REG_CONFIG + 4 * CFG_WORDS)
    test->apb[(address - REG_CONFIG) / 4] = value;
}

static void apb_read(test_case_t *test, uint32_t address, uint32_t value, uint32_t mask)
{
  op(test, OP_APB_READ, address, value, mask);
}

static void wait_cycles(test_case_t *test, uint32_t cycles)
{
  op(test, OP_WAIT_CYCLES, cycles, 0, 0);
}

static void configure(test_case_t *test, const view_t *view)
{
  int n;

  for (n = 0; n < CFG_WORDS; n++)
    apb_write(test, REG_CONFIG + 4 * n, view->words[n], 0);
}

/* the core takes the commit: from here on passes use the APB words */
static void commit_taken(test_case_t *test)
{
  tsdf_volume_commit(&test->volume, test->apb);
}

/* Request, wait for the acknowledge and a little longer before the next
   configuration write. */
static void commit_now(test_case_t *test)
{
  op(test, OP_COMMIT, 0, 0, 0);
  op(test, OP_WAIT_COMMIT, 0, 0, 0);
  wait_cycles(test, HANDSHAKE_CYCLES);
  commit_taken(test);
}

static uint32_t add_window(test_case_t *test, const view_t *view)
{
  test->windows = grow(test->windows, &test->window_room, test->window_count + 1, sizeof *test->windows);
  memcpy(test->windows[test->window_count], view->depth, sizeof view->depth);
  return (uint32_t)test->window_count++;
}

static uint32_t window_origin(const view_t *view)
{
  return (view->v0 << 16) | view->u0;
}

static void send_window(test_case_t *test, const view_t *view)
{
  uint32_t window = add_window(test, view);

  op(test, OP_WINDOW, window, window_origin(view), 0);
}

static void send_list(test_case_t *test, const uint64_t *entries, int count)
{
  test->entries = grow(test->entries, &test->entry_room, test->entry_count + count, sizeof *test->entries);
  memcpy(test->entries + test->entry_count, entries, count * sizeof *entries);
  op(test, OP_LIST, (uint32_t)test->entry_count, (uint32_t)count, 0);
  test->entry_count += count;
}

/* the pass as the core fuses it, with the configuration it holds */
static void fuse_pass(test_case_t *test, const view_t *view, const uint64_t *entries, int count)
{
  unsigned first = test->volume.next_free, drops = test->volume.drop_count;
  unsigned reads = test->volume.read_count, index;
  int n;

  if (!test->volume.configured)
    fail("pass without a configuration");
  test->models = grow(test->models, &test->model_room, test->model_count + 1, sizeof *test->models);
  tsdf_volume_pass(&test->volume, view->depth, view->u0, view->v0, entries, count,
                   test->models[test->model_count]);
  test->model_count++;
  for (index = first; index < test->volume.next_free; index++)
    test->touched[index] = 1;

  for (n = 0; n < count; n++)
    if (entries[n] >> 32 & 1)
      test->fused++;
  test->fused -= test->volume.drop_count - drops;

  if (verbose) {
    int far = 0, p;

    for (p = 0; p < TSDF_PIXELS; p++)
      far += test->models[test->model_count - 1][p] == TSDF_FAR;
    fprintf(stderr, "  pass %d: %d entries, %u new, %u read, %u dropped, %d far pixels\n",
            test->model_count, count, test->volume.next_free - first,
            test->volume.read_count - reads, test->volume.drop_count - drops, far);
  }
}

static void pass(test_case_t *test, const view_t *view, const uint64_t *entries, int count)
{
  send_window(test, view);
  send_list(test, entries, count);
  fuse_pass(test, view, entries, count);
}

/* Wait until the first entry of a list just sent has been accepted, and then
   until the middle of the second brick of every lane, for a list of count
   bricks. Lane n gets the list's brick n first, DISPATCH_CYCLES later than lane
   n - 1, so the wait is centred on the lanes. The same wait must leave a
   quarter of a brick either way at two and three lanes as well. */
static void wait_second_brick(test_case_t *test, int count, uint32_t ahead, const char *name)
{
  long target = FIRST_ISSUE_CYCLES + BRICK_CYCLES + BRICK_CYCLES / 2 + (LANES - 1) * DISPATCH_CYCLES / 2;
  int lanes, lane;

  for (lanes = 2; lanes <= LANES; lanes++) {
    if (count < 2 * lanes) {
      fprintf(stderr, "gen_cases: %s: %d bricks leave a lane of %d without a second brick\n", name, count,
              lanes);
      exit(1);
    }
    for (lane = 0; lane < lanes; lane++) {
      long into = target - FIRST_ISSUE_CYCLES - lane * DISPATCH_CYCLES - BRICK_CYCLES;

      if (into < BRICK_CYCLES / 4 || into > 3 * BRICK_CYCLES / 4)
        fail("the wait for the second brick misses its middle");
    }
  }
  op(test, OP_WAIT_ENTRY, (uint32_t)(test->entry_count - count), 0, 0);
  wait_cycles(test, (uint32_t)(target - ahead));
  if (verbose)
    fprintf(stderr, "  %s %ld cycles after the list's first entry\n", name, target);
}

static void wait_passes(test_case_t *test)
{
  op(test, OP_WAIT_PASSES, (uint32_t)test->model_count, 0, 0);
}

static void expect_counts(test_case_t *test)
{
  op(test, OP_WAIT_IDLE, 0, 0, 0);
  wait_cycles(test, SNAPSHOT_CYCLES);
  op(test, OP_EXPECT_COUNTS, test->volume.drop_count, test->volume.next_free, test->volume.pass_count);
}

static void expect_reads(test_case_t *test)
{
  op(test, OP_WAIT_IDLE, 0, 0, 0);
  op(test, OP_EXPECT_READS, test->volume.read_count, 0, 0);
}

/* A core reset with the checks it asks for, and with the window of the view
   offered on s_depth from the first cycle after it, if one is given. The
   design may take that window only once a commit has been applied. */
static void reset_core_checked(test_case_t *test, uint32_t checks, const view_t *offered)
{
  uint32_t window = 0, origin = 0;

  if (offered) {
    window = add_window(test, offered) + 1;
    origin = window_origin(offered);
  }
  op_checked(test, OP_RESET_CORE, checks, RESET_CYCLES, window, origin);
  tsdf_volume_reset_core(&test->volume);
}

static void reset_core(test_case_t *test)
{
  reset_core_checked(test, 0, NULL);
}

static void reset_apb(test_case_t *test)
{
  /* the configuration words keep their values through an APB reset */
  op(test, OP_RESET_APB, RESET_CYCLES, 0, 0);
}

static void pool_stale(test_case_t *test)
{
  op(test, OP_POOL_STALE, 0, 0, 0);
  tsdf_volume_pool_stale(&test->volume);
}

/* case files */
static FILE *open_file(const char *directory, const char *file)
{
  char path[1024];
  FILE *stream;

  snprintf(path, sizeof path, "%s/%s", directory, file);
  stream = fopen(path, "w");
  if (!stream) {
    fprintf(stderr, "gen_cases: cannot write %s: %s\n", path, strerror(errno));
    exit(1);
  }
  return stream;
}

static void close_file(FILE *stream)
{
  if (ferror(stream) || fclose(stream))
    fail("write error");
}

static void write_window(FILE *stream, const uint16_t pixels[TSDF_PIXELS])
{
  int beat;

  for (beat = 0; beat < TSDF_PIXELS / 4; beat++)
    fprintf(stream, "%04x%04x%04x%04x\n", pixels[4 * beat + 3], pixels[4 * beat + 2],
            pixels[4 * beat + 1], pixels[4 * beat]);
}

static void make_directory(const char *path)
{
  if (mkdir(path, 0777) && errno != EEXIST) {
    fprintf(stderr, "gen_cases: cannot create %s: %s\n", path, strerror(errno));
    exit(1);
  }
}

static void case_end(test_case_t *test, const char *root)
{
  char directory[1024];
  FILE *stream;
  int n, listed = 0;
  unsigned index;

  op(test, OP_WAIT_IDLE, 0, 0, 0);
  op(test, OP_END, 0, 0, 0);

  /* one index past the highest written and index 4095 must be untouched */
  for (index = TSDF_INDEX_EMPTY; index > 0 && !test->touched[index - 1]; index--)
    ;
  test->extra[index] = 1;
  test->extra[TSDF_INDEX_EMPTY] = 1;

  snprintf(directory, sizeof directory, "%s/%s", root, test->name);
  make_directory(directory);

  /* script */
  stream = open_file(directory, "ops.hex");
  for (n = 0; n < test->op_count; n++)
    fprintf(stream, "%02x%06" PRIx32 "%08" PRIx32 "%08" PRIx32 "%08" PRIx32 "\n", test->ops[n].code,
            test->ops[n].a, test->ops[n].b, test->ops[n].c, test->ops[n].d);
  close_file(stream);

  /* stimulus and expected windows */
  stream = open_file(directory, "depth.hex");
  for (n = 0; n < test->window_count; n++)
    write_window(stream, test->windows[n]);
  close_file(stream);

  stream = open_file(directory, "vis.hex");
  for (n = 0; n < test->entry_count; n++)
    fprintf(stream, "%016" PRIx64 "\n", test->entries[n]);
  close_file(stream);

  stream = open_file(directory, "model.hex");
  for (n = 0; n < test->model_count; n++)
    write_window(stream, test->models[n]);
  close_file(stream);

  /* Pool after the case: every brick written in the case whose content is
     defined, and the extra indices that the case names. */
  stream = open_file(directory, "index.hex");
  for (index = 0; index < TSDF_INDICES; index++) {
    int wanted = test->extra[index] || (test->touched[index] && !test->sample_only);

    if (wanted && test->volume.known[index]) {
      fprintf(stream, "%04x\n", index);
      listed++;
    }
  }
  fprintf(stream, "ffff\n");
  close_file(stream);

  stream = open_file(directory, "bricks.hex");
  for (index = 0; index < TSDF_INDICES; index++) {
    int wanted = test->extra[index] || (test->touched[index] && !test->sample_only);
    const uint32_t *brick = test->volume.pool + (size_t)index * TSDF_VOXELS;
    int beat;

    if (!wanted || !test->volume.known[index])
      continue;
    for (beat = 0; beat < TSDF_VOXELS / 4; beat++)
      fprintf(stream, "%08" PRIx32 "%08" PRIx32 "%08" PRIx32 "%08" PRIx32 "\n",
              brick[4 * beat + 3], brick[4 * beat + 2], brick[4 * beat + 1], brick[4 * beat]);
  }
  close_file(stream);

  if (verbose)
    fprintf(stderr, "  %d ops, %d windows, %d entries, %d passes, %d bricks in the pool "
            "check, %ld bricks fused (about %ld cycles on four lanes)\n",
            test->op_count, test->window_count, test->entry_count, test->model_count, listed,
            test->fused, test->fused * 128 + test->model_count * 1000L);

  free(test->ops);
  free(test->windows);
  free(test->entries);
  free(test->models);
  tsdf_volume_free(&test->volume);
}

/* shared scenes */
#define DOWN vec(0, 0, -1)

/* a room 5 m x 4.5 m x 2.8 m with a slanted panel across one corner */
static void scene_room(scene_t *scene, uint32_t seed)
{
  memset(scene, 0, sizeof *scene);
  scene_box(scene, vec(-1.6, -1.7, 0.0), vec(3.4, 2.8, 2.8));
  scene_plane(scene, vec(1, 1, 0), vec(2.6, 2.3, 0.0));
  scene_plane(scene, vec(-1, 0, -1.5), vec(-0.8, 0.0, 0.0));
  scene->noise = 0.0008;
  scene->holes = 41;
  scene->seed = seed;
}

static uint64_t ignored_entry(uint64_t entry)
{
  return entry & ~(1ull << 32);
}

/* workload: four tiles of one frame where a wall meets the floor, queued back to
   back so that no lane runs dry; neighbouring tiles share the bricks at their
   borders, so the later passes also read. Each pass lists 37 to 45 bricks, so
   that every one of four lanes gets nine or more in each pass. */
static void case_workload(const char *root)
{
  static const unsigned tiles[4][2] = {{384, 352}, {416, 352}, {384, 384}, {416, 384}};
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  uint64_t entries[128];
  int tile, count;

  case_begin(&test, "workload");
  scene_room(&scene, 11);
  camera_look(&camera, vec(0.2, 0.1, 1.3), vec(2.9, 2.3, 0.8), DOWN);
  camera_optics(&camera, 525.0, 319.5, 239.5, 0.008, 4.0, 0.25);

  view_make(&view, &camera, &scene, tiles[0][0], tiles[0][1]);
  configure(&test, &view);
  commit_now(&test);

  for (tile = 0; tile < 4; tile++) {
    view_make(&view, &camera, &scene, tiles[tile][0], tiles[tile][1]);
    count = pick_blocks(&view, 34, 9, 2, 100 + tile, entries);
    pass(&test, &view, entries, count);
  }
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* stalls: two passes of ordinary traffic, with the stalls added by the bench */
static void case_stalls(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  uint64_t entries[128];
  int count;

  case_begin(&test, "stalls");
  scene_room(&scene, 12);
  camera_look(&camera, vec(1.9, -0.6, 1.5), vec(-1.2, 2.0, 0.4), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.010, 3.0, 0.3);

  view_make(&view, &camera, &scene, 288, 256);
  configure(&test, &view);
  commit_now(&test);

  count = pick_blocks(&view, 24, 3, 3, 200, entries);
  pass(&test, &view, entries, count);
  view_make(&view, &camera, &scene, 304, 272);
  count = pick_blocks(&view, 24, 3, 3, 201, entries);
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* walls: one wall normal to each brick axis, seen head on from 4 m so that a
   voxel covers one pixel and four neighbouring voxels share a model word. The
   wall is 0.2 voxel from layer 3 of its bricks, so exactly that layer is near
   the surface, and the camera sits half a voxel off the lattice on the side
   that puts 4 x 4 whole bricks in the window. The free-space bricks in front of
   the wall are fused too. */
static int full_planes(const view_t *view)
{
  block_t *blocks;
  int count = survey(view, &blocks), full = 0, n;

  for (n = 0; n < count; n++)
    full += blocks[n].stats.near == 64;
  free(blocks);
  return full;
}

/* Wall list: lead bricks without near voxels, then every near brick, then the
   rest. The bench measures a lane's intervals from its third write-back of a
   pass on, so twelve lead bricks take the first three places of four lanes and
   each interval that ends at a near brick is measured. */
static int wall_blocks(const view_t *view, int lead, int band_max, int outside_max,
                       uint32_t seed, uint64_t *entries)
{
  block_t *blocks, *near, *other;
  int count = survey(view, &blocks);
  int near_count = 0, band_count = 0, outside_count = 0, other_count = 0, total = 0, n;
  uint32_t rng = seed | 1;

  near = malloc((count + 1) * sizeof *near);
  other = malloc((count + 1) * sizeof *other);
  if (!near || !other)
    fail("out of memory");

  shuffle(blocks, count, &rng);
  for (n = 0; n < count; n++) {
    if (blocks[n].stats.near)
      near[near_count++] = blocks[n];
    else if (blocks[n].stats.inside && band_count < band_max) {
      other[other_count++] = blocks[n];
      band_count++;
    } else if (!blocks[n].stats.inside && outside_count < outside_max) {
      other[other_count++] = blocks[n];
      outside_count++;
    }
  }
  if (other_count < lead)
    fail("walls: too few bricks without near voxels to lead the list");

  for (n = 0; n < lead; n++)
    entries[total++] = tsdf_entry(other[n].bx, other[n].by, other[n].bz, 1);
  for (n = 0; n < near_count; n++)
    entries[total++] = tsdf_entry(near[n].bx, near[n].by, near[n].bz, 1);
  for (n = lead; n < other_count; n++)
    entries[total++] = tsdf_entry(other[n].bx, other[n].by, other[n].bz, 1);

  if (verbose)
    fprintf(stderr, "  wall list: %d lead, %d near, %d band and outside after them\n",
            lead, near_count, other_count - lead);

  free(blocks);
  free(near);
  free(other);
  return total;
}

static void case_walls(const char *root)
{
  static const vec3_t axis[3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}};
  static const vec3_t down[3] = {{0, 0, -1}, {0, 0, -1}, {0, -1, 0}};
  const double voxel = 0.008;
  test_case_t test;
  int wall;

  case_begin(&test, "walls");
  for (wall = 0; wall < 3; wall++) {
    scene_t scene;
    camera_t camera;
    view_t view, best;
    uint64_t entries[128];
    double level = voxel * (8 * 20 + 3 + 0.2);
    int count, side, best_full = -1;

    memset(&scene, 0, sizeof scene);
    for (side = 0; side < 4; side++) {
      double first = side & 1 ? 0.5 : -0.5, second = side & 2 ? 0.5 : -0.5;
      vec3_t center = vec(0.064 * 3, 0.064 * 2, 0.064 * 19);
      int full;

      /* lateral offsets on the two axes along the wall, then the distance */
      if (wall == 0) {
        center.y += first * voxel;
        center.z += second * voxel;
        center.x = level - 4.0;
      } else if (wall == 1) {
        center.x += first * voxel;
        center.z += second * voxel;
        center.y = level - 4.0;
      } else {
        center.x += first * voxel;
        center.y += second * voxel;
        center.z = level - 4.0;
      }
      scene.count = 0;
      scene_plane(&scene, axis[wall], add(center, scale(axis[wall], 4.0)));
      camera_look(&camera, center, add(center, axis[wall]), down[wall]);
      camera_optics(&camera, 500.0, 320.0, 240.0, voxel, 3.0, 0.3);
      view_make(&view, &camera, &scene, 304, 224);
      full = full_planes(&view);
      if (full > best_full) {
        best_full = full;
        best = view;
      }
    }
    if (verbose)
      fprintf(stderr, "  wall %d: %d bricks with a full plane\n", wall, best_full);

    configure(&test, &best);
    commit_now(&test);
    count = wall_blocks(&best, 12, 20, 4, 300 + wall, entries);
    pass(&test, &best, entries, count);
    wait_passes(&test);
  }
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* z-test requests of a brick fused from empty voxels, in issue order, and how
   many fall in the model word of the request before them */
static void brick_requests(const view_t *view, int bx, int by, int bz, int *requests, int *repeats)
{
  const tsdf_frame_t *f = &view->frame;
  int32_t z0, nu0, nv0;
  int word = -1, v;

  *requests = 0;
  *repeats = 0;
  tsdf_origin(f, bx, by, bz, &z0, &nu0, &nv0);
  for (v = 0; v < TSDF_VOXELS; v++) {
    uint32_t i = v & 7, j = (v >> 3) & 7, k = v >> 6;
    int32_t z = (int32_t)((uint32_t)z0 + i * (uint32_t)f->step_z[0] +
                          j * (uint32_t)f->step_z[1] + k * (uint32_t)f->step_z[2]);
    int32_t nu = (int32_t)((uint32_t)nu0 + i * (uint32_t)f->step_u[0] +
                           j * (uint32_t)f->step_u[1] + k * (uint32_t)f->step_u[2]);
    int32_t nv = (int32_t)((uint32_t)nv0 + i * (uint32_t)f->step_v[0] +
                           j * (uint32_t)f->step_v[1] + k * (uint32_t)f->step_v[2]);
    tsdf_proj_t proj;
    int near;
    uint16_t zm;

    tsdf_project(f, z, nu, nv, view->u0, view->v0, &proj);
    if (!proj.inside)
      continue;
    tsdf_update(f, view->depth[proj.pix], proj.z12, 0, &near, &zm);
    if (!near)
      continue;
    *repeats += proj.pix >> 2 == word;
    word = proj.pix >> 2;
    (*requests)++;
  }
}

static int block_listed(const uint64_t *listed, int count, uint64_t entry)
{
  int n;

  for (n = 0; n < count; n++)
    if (listed[n] == entry)
      return 1;
  return 0;
}

/* Lead bricks, full layers and four trailing bricks. The lead and trailing
   bricks lie in front of the plane or behind it in the window, because a brick
   of the plane beside the window is a full layer of the next one. Blocks listed
   in an earlier pass and bricks with part of a layer are left out. */
static int kplane_blocks(const view_t *view, int lead, uint64_t *listed, int *listed_count,
                         uint32_t seed, uint64_t *entries)
{
  block_t *blocks;
  uint64_t full[64], other[64];
  int count = survey(view, &blocks), full_count = 0, other_count = 0, total = 0, n;
  uint32_t rng = seed | 1;

  shuffle(blocks, count, &rng);
  for (n = 0; n < count; n++) {
    uint64_t entry = tsdf_entry(blocks[n].bx, blocks[n].by, blocks[n].bz, 1);
    int requests, repeats;

    if (block_listed(listed, *listed_count, entry))
      continue;
    if (!blocks[n].stats.near) {
      if (blocks[n].stats.inside && other_count < lead + 4)
        other[other_count++] = entry;
      continue;
    }
    brick_requests(view, blocks[n].bx, blocks[n].by, blocks[n].bz, &requests, &repeats);
    if (requests == 64 && repeats == 0 && full_count < 64)
      full[full_count++] = entry;
  }
  free(blocks);
  if (full_count != 16 || other_count != lead + 4)
    fail("kplane: a window without 16 full layers or enough bricks without near voxels");

  for (n = 0; n < lead; n++)
    entries[total++] = other[n];
  for (n = 0; n < 16; n++)
    entries[total++] = full[n];
  for (n = lead; n < other_count; n++)
    entries[total++] = other[n];
  for (n = 0; n < total; n++)
    listed[(*listed_count)++] = entries[n];
  return total;
}

/* bricks of a view whose layer sends 64 requests, none in the word before */
static int kplane_layers(const view_t *view)
{
  block_t *blocks;
  int count = survey(view, &blocks), layers = 0, n;

  for (n = 0; n < count; n++) {
    int requests, repeats;

    if (blocks[n].stats.near != 64)
      continue;
    brick_requests(view, blocks[n].bx, blocks[n].by, blocks[n].bz, &requests, &repeats);
    layers += requests == 64 && repeats == 0;
  }
  free(blocks);
  return layers;
}

/* kplane: the z-test's worst case, a plane normal to k whose near layer sends
   its 64 requests in a row, each in another model word than the request before
   it. A plane seen so close that a voxel covers four pixels of a row does that,
   but a window then holds at most four such bricks, too few for the bench's
   figure. Here the plane is seen at one voxel a pixel with the camera turned a
   quarter, so that i runs down the image columns and the eight voxels of a row
   of the layer fall on eight image rows. Four windows of one frame are queued
   back to back. Each lists lead bricks without near voxels, the 16 bricks whose
   whole layer lies in the window and 4 more without, so that every interval the
   bench measures ends at a near brick. The first pass leads with 12 bricks, three
   a lane. In the later passes the trailing brick of the pass before ends after
   the pass has begun and counts as the first of those three, so they lead with
   8. The bench does not play this case, and it is written only when named. */
static void case_kplane(const char *root)
{
  static const unsigned tiles[4][2] = {{304, 224}, {336, 224}, {304, 256}, {336, 256}};
  const double voxel = 0.008;
  const double level = voxel * (8 * 20 + 3 + 0.2);
  test_case_t test;
  scene_t scene;
  camera_t camera, best;
  view_t view;
  uint64_t entries[64], listed[256];
  int listed_count = 0, best_layers = -1, side, tile, count;

  case_begin(&test, "kplane");
  memset(&scene, 0, sizeof scene);
  scene_plane(&scene, vec(0, 0, 1), vec(0.0, 0.0, level));
  for (side = 0; side < 4; side++) {
    vec3_t center = vec(0.064 * 3, 0.064 * 2, level - 4.0);
    int layers = 64;

    /* half a voxel off the lattice on both axes along the plane */
    center.x += side & 1 ? 0.5 * voxel : -0.5 * voxel;
    center.y += side & 2 ? 0.5 * voxel : -0.5 * voxel;
    camera_look(&camera, center, add(center, vec(0, 0, 1)), vec(1, 0, 0));
    camera_optics(&camera, 500.0, 320.0, 240.0, voxel, 3.0, 0.3);
    for (tile = 0; tile < 4; tile++) {
      int found;

      view_make(&view, &camera, &scene, tiles[tile][0], tiles[tile][1]);
      found = kplane_layers(&view);
      layers = found < layers ? found : layers;
    }
    if (layers > best_layers) {
      best_layers = layers;
      best = camera;
    }
  }
  if (verbose)
    fprintf(stderr, "  at least %d full layers a window\n", best_layers);

  view_make(&view, &best, &scene, tiles[0][0], tiles[0][1]);
  configure(&test, &view);
  commit_now(&test);
  for (tile = 0; tile < 4; tile++) {
    view_make(&view, &best, &scene, tiles[tile][0], tiles[tile][1]);
    count = kplane_blocks(&view, tile ? 8 : 12, listed, &listed_count, 1200 + tile, entries);
    pass(&test, &view, entries, count);
  }
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* hash: eight blocks on one line of sight share home bucket h and fill buckets
   h to h+3; blocks homed at h+1 to h+3 spill past them, and a ninth block for h
   and one more for h+1 find their chains full. The camera looks along the line,
   so every chain brick is fused against the window and a wrong index shows in
   the pool, which starts stale. Bricks outside the frustum then fill the pool
   until next_free is 4,095, and a last new block is dropped although its chain
   still has an empty way. */
static uint64_t hash_block(int bx, int by, int bz)
{
  return tsdf_entry(bx, by, bz, 1);
}

static vec3_t block_center(uint64_t entry, double voxel)
{
  int bx, by, bz;

  tsdf_entry_block(entry, &bx, &by, &bz);
  return vec(voxel * (8 * bx + 3.5), voxel * (8 * by + 3.5), voxel * (8 * bz + 3.5));
}

static int bucket_open(const tsdf_volume_t *volume, unsigned bucket)
{
  return (volume->hash[bucket][0] & 0xFFF) == TSDF_INDEX_EMPTY ||
         (volume->hash[bucket][1] & 0xFFF) == TSDF_INDEX_EMPTY;
}

/* blocks far below the camera whose home bucket is chosen */
typedef struct {
  int by[4][16384], bz[4][16384];
  int count[4], next[4];
} filler_t;

static void filler_init(filler_t *filler)
{
  int by, bz;

  memset(filler, 0, sizeof *filler);
  for (bz = -250; bz <= -150; bz++)
    for (by = -256; by <= 255; by++) {
      unsigned y = (unsigned)by & 511u, z = (unsigned)bz & 511u;
      unsigned high = (((y << 3) ^ (z << 6) ^ (y >> 8) ^ (z >> 5)) >> 9) & 3u;

      if (filler->count[high] < 16384) {
        filler->by[high][filler->count[high]] = by;
        filler->bz[high][filler->count[high]] = bz;
        filler->count[high]++;
      }
    }
}

static uint64_t filler_block(filler_t *filler, const view_t *view, unsigned bucket)
{
  unsigned high = (bucket >> 9) & 3u;

  while (filler->next[high] < filler->count[high]) {
    int by = filler->by[high][filler->next[high]];
    int bz = filler->bz[high][filler->next[high]];
    unsigned y = (unsigned)by & 511u, z = (unsigned)bz & 511u;
    unsigned low = ((y << 3) ^ (z << 6) ^ (y >> 8) ^ (z >> 5)) & 2047u;
    int bx = (int)(((bucket ^ low) & 511u) ^ 256u) - 256;
    tsdf_fuse_stats_t stats;

    filler->next[high]++;
    block_stats(view, bx, by, bz, &stats);
    if (stats.inside)
      continue;
    if (tsdf_hash((unsigned)bx, (unsigned)by, (unsigned)bz) != bucket)
      fail("filler hash");
    return hash_block(bx, by, bz);
  }
  fail("out of filler blocks");
  return 0;
}

/* a block outside the view whose home is the given bucket, searched among
   coordinates that the pool fill never uses (by from 300, bz = -170) */
static uint64_t home_block(const view_t *view, unsigned bucket, int *next_by)
{
  for (; *next_by < 512; (*next_by)++) {
    int by = *next_by - 512, bz = -170;
    unsigned y = (unsigned)by & 511u, z = (unsigned)bz & 511u;
    unsigned low = ((y << 3) ^ (z << 6) ^ (y >> 8) ^ (z >> 5)) & 2047u;
    tsdf_fuse_stats_t stats;
    int bx;

    if (((bucket ^ low) >> 9) != 0)
      continue;
    bx = (int)(((bucket ^ low) & 511u) ^ 256u) - 256;
    block_stats(view, bx, by, bz, &stats);
    if (stats.inside)
      continue;
    if (tsdf_hash((unsigned)bx, (unsigned)by, (unsigned)bz) != bucket)
      fail("home block hash");
    (*next_by)++;
    return hash_block(bx, by, bz);
  }
  fail("out of home blocks");
  return 0;
}

static void case_hash(const char *root)
{
  const double voxel = 0.008;
  const int bz0 = 20;
  static uint64_t entries[4096];
  static filler_t filler;
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  tsdf_volume_t scratch;
  uint64_t chain[9], spill[3], chain_drop, corner, late, filled;
  vec3_t first, direction, center;
  double distance;
  int count, a, part;
  unsigned bucket, home, index, fill_start, fill_end;

  case_begin(&test, "hash");

  /* chain blocks (8a, a, bz0) all hash to the same bucket */
  for (a = 0; a < 9; a++)
    chain[a] = hash_block(8 * a, a, bz0);
  for (a = 0; a < 3; a++)
    spill[a] = hash_block(a + 1, 0, bz0);
  chain_drop = hash_block(9, 1, bz0);
  corner = hash_block(-1, -1, -1);
  home = tsdf_hash(0, 0, bz0);
  for (a = 0; a < 9; a++)
    if (tsdf_hash((unsigned)(8 * a), (unsigned)a, bz0) != home)
      fail("chain hash");

  /* camera on the line, wall just past the eighth block */
  first = block_center(chain[0], voxel);
  direction = normalize(sub(block_center(chain[7], voxel), first));
  center = sub(first, scale(direction, 0.5));
  distance = dot(sub(block_center(chain[7], voxel), center), direction) + 0.01;
  memset(&scene, 0, sizeof scene);
  scene_plane(&scene, direction, add(center, scale(direction, distance)));
  scene.seed = 21;
  camera_look(&camera, center, add(center, direction), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, voxel, 4.0, 0.3);
  view_make(&view, &camera, &scene, 304, 224);
  if (verbose)
    for (a = 0; a < 9; a++) {
      tsdf_fuse_stats_t stats;
      int bx, by, bz;

      tsdf_entry_block(chain[a], &bx, &by, &bz);
      block_stats(&view, bx, by, bz, &stats);
      fprintf(stderr, "  chain %d (%d, %d, %d): %d inside, %d near\n", a, bx, by, bz,
              stats.inside, stats.near);
    }

  pool_stale(&test);
  configure(&test, &view);
  commit_now(&test);

  /* fill the chain, spill past it, then two drops */
  count = 0;
  for (a = 0; a < 8; a++)
    entries[count++] = chain[a];
  entries[count++] = spill[0];
  entries[count++] = spill[1];
  entries[count++] = chain_drop;
  entries[count++] = spill[2];
  entries[count++] = chain[8];
  entries[count++] = corner;
  count += pick_blocks(&view, 6, 0, 0, 400, entries + count);
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  for (index = 0; index < test.volume.next_free; index++)
    test.extra[index] = 1;

  /* every chain position hit again, the two drops again */
  {
    static const int order[8] = {7, 3, 0, 5, 1, 6, 2, 4};

    count = 0;
    for (a = 0; a < 8; a++)
      entries[count++] = chain[order[a]];
    entries[count++] = spill[2];
    entries[count++] = spill[0];
    entries[count++] = chain[8];
    entries[count++] = spill[1];
    entries[count++] = chain_drop;
    entries[count++] = corner;
  }
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  /* Two chains that share buckets 1040 and 1041. Four blocks with home 1040
     fill them, so the fifth block with home 1038 finds 1038 to 1041 full and is
     dropped. A bucket function that moved the two homes apart would allocate
     it instead. */
  {
    int next_by = 300;
    unsigned slot;

    count = 0;
    for (a = 0; a < 4; a++)
      entries[count++] = home_block(&view, 1040, &next_by);
    for (a = 0; a < 5; a++)
      entries[count++] = home_block(&view, 1038, &next_by);
    scratch = test.volume;
    for (a = 0; a < count; a++) {
      int kind = tsdf_volume_probe(&scratch, entries[a], &slot);

      if ((a < 8) != (kind == TSDF_ENTRY_NEW))
        fail("shared chain");
      tsdf_volume_lookup(&scratch, entries[a], &index);
    }
    pass(&test, &view, entries, count);
    wait_passes(&test);
    expect_counts(&test);
  }

  /* fill every open way in bucket order until next_free reaches 4,095 */
  filler_init(&filler);
  scratch = test.volume;
  fill_start = scratch.next_free;
  count = 0;
  for (bucket = 0; bucket < TSDF_BUCKETS && scratch.next_free < TSDF_INDEX_EMPTY; bucket++)
    while (bucket_open(&scratch, bucket) && scratch.next_free < TSDF_INDEX_EMPTY) {
      uint64_t entry = filler_block(&filler, &view, bucket);
      unsigned slot;

      if (tsdf_volume_probe(&scratch, entry, &slot) != TSDF_ENTRY_NEW || slot != bucket)
        fail("filler placement");
      tsdf_volume_lookup(&scratch, entry, &index);
      entries[count++] = entry;
    }
  fill_end = scratch.next_free;
  filled = entries[count / 2];
  if (fill_end != TSDF_INDEX_EMPTY)
    fail("pool not filled");
  for (part = 0; part < 2; part++) {
    int from = part ? count / 2 : 0, to = part ? count : count / 2;

    pass(&test, &view, entries + from, to - from);
    wait_passes(&test);
    expect_counts(&test);
  }
  for (index = fill_start; index < fill_end; index += 199)
    test.extra[index] = 1;
  test.extra[TSDF_INDEX_EMPTY - 2] = 1;
  test.extra[TSDF_INDEX_EMPTY - 1] = 1;
  test.extra[TSDF_INDEX_EMPTY] = 1;

  /* pool full: a new block whose probe reaches the last open way is dropped,
     and lookups of existing blocks still hit */
  for (bucket = 0; bucket < TSDF_BUCKETS && !bucket_open(&test.volume, bucket); bucket++)
    ;
  if (bucket == TSDF_BUCKETS)
    fail("no open way left");
  late = filler_block(&filler, &view, (bucket - 2) & (TSDF_BUCKETS - 1));
  if (tsdf_volume_probe(&test.volume, late, &index) != TSDF_ENTRY_DROPPED || index != bucket)
    fail("late block");
  count = 0;
  entries[count++] = chain[0];
  entries[count++] = late;
  entries[count++] = chain[7];
  entries[count++] = filled;
  entries[count++] = corner;
  entries[count++] = chain[8];
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  test.sample_only = 1;
  case_end(&test, root);
}

/* the block of a view with the most voxels that send a z-test */
static uint64_t nearest_block(const view_t *view)
{
  block_t *blocks;
  int count = survey(view, &blocks), best = 0, n;
  uint64_t entry;

  if (count == 0)
    fail("a view without blocks");
  for (n = 1; n < count; n++)
    if (blocks[n].stats.near > blocks[best].stats.near)
      best = n;
  entry = tsdf_entry(blocks[best].bx, blocks[best].by, blocks[best].bz, 1);
  if (verbose)
    fprintf(stderr, "  nearest block (%d, %d, %d): %d near voxels\n", blocks[best].bx, blocks[best].by,
            blocks[best].bz, blocks[best].stats.near);
  free(blocks);
  return entry;
}

/* repeat: a block listed twice in a row (the second entry waits for the first
   write-back and reads it), blocks listed again a few entries later while their
   first copy may still be in a lane, entries with the brick bit clear, a second
   pass over an overlapping window, an empty list, a list that ends on an
   entry without a brick, and one block alone in each of LANES passes */
static void case_repeat(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  uint64_t picked[128], entries[160];
  int count, picked_count, n;

  case_begin(&test, "repeat");
  scene_room(&scene, 13);
  camera_look(&camera, vec(0.9, 0.4, 1.6), vec(-1.6, 1.9, 1.0), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.012, 4.0, 0.3);
  view_make(&view, &camera, &scene, 240, 200);
  configure(&test, &view);
  commit_now(&test);

  /* twice in a row, again later, ignored entries between */
  picked_count = pick_blocks(&view, 14, 2, 2, 500, picked);
  if (picked_count < 12)
    fail("repeat: too few blocks");
  count = 0;
  entries[count++] = picked[0];
  entries[count++] = picked[0];
  entries[count++] = picked[1];
  entries[count++] = picked[2];
  entries[count++] = picked[3];
  entries[count++] = picked[1];
  entries[count++] = picked[4];
  entries[count++] = ignored_entry(picked[5]);
  entries[count++] = picked[5];
  entries[count++] = picked[6];
  entries[count++] = picked[0];
  entries[count++] = picked[7];
  entries[count++] = ignored_entry(tsdf_entry(-200, 17, 99, 0));
  entries[count++] = picked[8];
  entries[count++] = picked[9];
  entries[count++] = picked[9];
  entries[count++] = picked[9];
  for (n = 10; n < picked_count; n++)
    entries[count++] = picked[n];
  entries[count++] = picked[2];
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  /* overlapping window: most bricks are read back */
  view_make(&view, &camera, &scene, 256, 216);
  count = pick_blocks(&view, 20, 2, 2, 501, entries);
  entries[count++] = picked[0];
  pass(&test, &view, entries, count);

  /* empty list, then a list ending on an entry without a brick */
  view_make(&view, &camera, &scene, 96, 64);
  entries[0] = ignored_entry(picked[3]);
  pass(&test, &view, entries, 1);
  view_make(&view, &camera, &scene, 248, 208);
  entries[0] = picked[2];
  entries[1] = picked[0];
  entries[2] = picked[3];
  entries[3] = ignored_entry(picked[4]);
  pass(&test, &view, entries, 4);

  /* Each of these passes lists the block while its write-back from the pass
     before is still open, so the entry waits for it and then goes to the next
     lane. The lane starts the brick with every other lane idle, and the pass
     must not end before it is fused, or the model window misses its near
     voxels. */
  entries[0] = nearest_block(&view);
  for (n = 0; n < LANES; n++)
    pass(&test, &view, entries, 1);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* stale: the pool starts with the stale pattern. A first pass runs to its end,
   a second one is cut by a core reset in the middle of every lane's second
   brick, with the first one's write-back open, and after a new configuration
   the same blocks are allocated again from index 0 and fused from empty
   voxels, never from the stale or pre-reset pool */
static void case_stale(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t first, second;
  uint64_t entries[128];
  int count;

  case_begin(&test, "stale");
  scene_room(&scene, 14);
  camera_look(&camera, vec(0.5, -0.3, 1.4), vec(3.4, 0.8, 0.9), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.010, 4.0, 0.3);
  view_make(&first, &camera, &scene, 320, 240);
  view_make(&second, &camera, &scene, 336, 256);

  pool_stale(&test);
  configure(&test, &first);
  commit_now(&test);
  count = pick_blocks(&first, 20, 2, 2, 600, entries);
  pass(&test, &first, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  /* The same blocks again, now hits, over a pool that changed under them: the
     update meets every weight and arbitrary distances. */
  pool_stale(&test);
  pass(&test, &first, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  /* the cut pass: its window and bricks are not compared */
  count = pick_blocks(&second, 24, 2, 2, 601, entries);
  send_window(&test, &second);
  send_list(&test, entries, count);
  wait_second_brick(&test, count, 0, "stale: core reset");
  tsdf_volume_cut_pass(&test.volume, entries, count);
  reset_core_checked(&test, CHECK_OPEN | CHECK_LANES, NULL);

  /* new pose, same blocks, all new again */
  camera_look(&camera, vec(0.52, -0.28, 1.41), vec(3.4, 0.82, 0.9), DOWN);
  view_make(&first, &camera, &scene, 320, 240);
  view_make(&second, &camera, &scene, 336, 256);
  configure(&test, &first);
  commit_now(&test);
  count = pick_blocks(&first, 20, 2, 2, 602, entries);
  pass(&test, &first, entries, count);
  count = pick_blocks(&second, 24, 2, 2, 603, entries);
  pass(&test, &second, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  test.extra[TSDF_INDEX_EMPTY - 100] = 1;
  case_end(&test, root);
}

/* znear at exactly the Z of a near-surface voxel in the middle of the view */
static int32_t median_near_z(const view_t *view, const uint64_t *entries, int count)
{
  static int32_t found[65536];
  int total = 0, n, m, v;

  for (n = 0; n < count; n++) {
    int bx, by, bz;
    int32_t z0, nu0, nv0;

    tsdf_entry_block(entries[n], &bx, &by, &bz);
    tsdf_origin(&view->frame, bx, by, bz, &z0, &nu0, &nv0);
    for (v = 0; v < TSDF_VOXELS; v++) {
      uint32_t i = v & 7, j = (v >> 3) & 7, k = v >> 6;
      const tsdf_frame_t *f = &view->frame;
      int32_t z = (int32_t)((uint32_t)z0 + i * (uint32_t)f->step_z[0] +
                            j * (uint32_t)f->step_z[1] + k * (uint32_t)f->step_z[2]);
      int32_t nu = (int32_t)((uint32_t)nu0 + i * (uint32_t)f->step_u[0] +
                             j * (uint32_t)f->step_u[1] + k * (uint32_t)f->step_u[2]);
      int32_t nv = (int32_t)((uint32_t)nv0 + i * (uint32_t)f->step_v[0] +
                             j * (uint32_t)f->step_v[1] + k * (uint32_t)f->step_v[2]);
      tsdf_proj_t proj;
      int near;
      uint16_t zm;

      tsdf_project(f, z, nu, nv, view->u0, view->v0, &proj);
      if (!proj.inside)
        continue;
      tsdf_update(f, view->depth[proj.pix], proj.z12, 0, &near, &zm);
      if (near && total < 65536)
        found[total++] = z;
    }
  }
  if (!total)
    fail("no near voxels for znear");

  /* partial selection sort up to the median */
  for (n = 0; n <= total / 2; n++)
    for (m = n + 1; m < total; m++)
      if (found[m] < found[n]) {
        int32_t swap = found[n];

        found[n] = found[m];
        found[m] = swap;
      }
  return found[total / 2];
}

static void report_near_split(const view_t *view, const uint64_t *entries, int count)
{
  int below = 0, above = 0, across = 0, n, v;

  for (n = 0; n < count; n++) {
    int bx, by, bz, low = 0, high = 0;
    int32_t z0, nu0, nv0;

    tsdf_entry_block(entries[n], &bx, &by, &bz);
    tsdf_origin(&view->frame, bx, by, bz, &z0, &nu0, &nv0);
    for (v = 0; v < TSDF_VOXELS; v++) {
      uint32_t i = v & 7, j = (v >> 3) & 7, k = v >> 6;
      const tsdf_frame_t *f = &view->frame;
      int32_t z = (int32_t)((uint32_t)z0 + i * (uint32_t)f->step_z[0] +
                            j * (uint32_t)f->step_z[1] + k * (uint32_t)f->step_z[2]);

      if (z < f->znear || z <= 0)
        low++;
      else
        high++;
    }
    below += high == 0;
    above += low == 0;
    across += low && high;
  }
  if (verbose)
    fprintf(stderr, "  near limit: %d bricks below, %d above, %d across\n", below, above, across);
}

/* geometry: windows at the image corners and at odd origins that cut bricks, a
   floor seen at a grazing angle with znear set to the exact Z of a near-surface
   voxel, and a camera inside a brick with znear 0 so that the brick spans Z = 0
   and its voxels just in front of the camera have tiny Z */
static void case_geometry(const char *root)
{
  static const unsigned origins[4][2] = {{0, 0}, {608, 448}, {317, 93}, {45, 301}};
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  uint64_t entries[160];
  int32_t znear;
  int count, n, a, b, c;

  case_begin(&test, "geometry");
  scene_room(&scene, 15);

  /* image corners and odd origins */
  camera_look(&camera, vec(0.3, -0.2, 1.2), vec(2.0, 1.0, 0.6), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.010, 3.0, 0.3);
  view_make(&view, &camera, &scene, origins[0][0], origins[0][1]);
  configure(&test, &view);
  commit_now(&test);
  for (n = 0; n < 4; n++) {
    view_make(&view, &camera, &scene, origins[n][0], origins[n][1]);
    count = pick_blocks(&view, 20, 3, 4, 700 + n, entries);
    pass(&test, &view, entries, count);
  }
  wait_passes(&test);

  /* floor at a grazing angle across the near limit */
  camera_look(&camera, vec(1.0, 0.5, 0.15), vec(1.6, 0.55, 0.0), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.008, 3.0, 0.1);
  view_make(&view, &camera, &scene, 304, 224);
  count = pick_blocks(&view, 40, 2, 2, 710, entries);
  znear = median_near_z(&view, entries, count);
  camera.znear = znear / 1048576.0;
  view_make(&view, &camera, &scene, 304, 224);
  if (view.frame.znear != znear)
    fail("geometry: znear is not exact");
  report_near_split(&view, entries, count);
  configure(&test, &view);
  commit_now(&test);
  pass(&test, &view, entries, count);
  wait_passes(&test);

  /* a tilted wall two metres away with znear at the median Z of its band, so
     that every listed brick has voxels on both sides of the limit */
  memset(&scene, 0, sizeof scene);
  scene_plane(&scene, vec(0.9578, 0.2873, 0.0), vec(2.0, 0.0, 1.0));
  camera_look(&camera, vec(0.0, 0.0, 1.0), vec(1.0, 0.0, 1.0), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.008, 3.0, 0.1);
  view_make(&view, &camera, &scene, 304, 224);
  count = pick_blocks(&view, 40, 2, 2, 730, entries);
  znear = median_near_z(&view, entries, count);
  camera.znear = znear / 1048576.0;
  view_make(&view, &camera, &scene, 304, 224);
  if (view.frame.znear != znear)
    fail("geometry: znear of the wall is not exact");
  report_near_split(&view, entries, count);
  configure(&test, &view);
  commit_now(&test);
  pass(&test, &view, entries, count);
  wait_passes(&test);

  /* camera inside block (0, 0, 15), no near limit */
  camera_look(&camera, vec(0.0123, 0.0345, 1.2345), vec(3.4, 0.3, 1.1), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.010, 3.0, 0.0);
  view_make(&view, &camera, &scene, 304, 224);
  count = pick_blocks(&view, 12, 2, 2, 720, entries);
  for (a = -1; a <= 1; a++)
    for (b = -1; b <= 1; b++)
      for (c = 14; c <= 16; c++)
        entries[count++] = tsdf_entry(a, b, c, 1);
  report_near_split(&view, entries + count - 27, 27);
  if (verbose)
    for (n = count - 27; n < count; n++) {
      tsdf_fuse_stats_t stats;
      int bx, by, bz;

      tsdf_entry_block(entries[n], &bx, &by, &bz);
      block_stats(&view, bx, by, bz, &stats);
      if (stats.inside)
        fprintf(stderr, "  camera brick (%d, %d, %d): %d inside, %d near\n", bx, by, bz,
                stats.inside, stats.near);
    }
  configure(&test, &view);
  commit_now(&test);
  pass(&test, &view, entries, count);
  wait_passes(&test);

  /* a tilted wall four metres away, seen obliquely with voxels of half a pixel,
     so that near voxels of neighbouring bricks meet on one pixel at different
     depths; the bricks go to different lanes and the merge must take the
     minimum over lanes */
  memset(&scene, 0, sizeof scene);
  scene_plane(&scene, vec(0.9578, 0.2873, 0.0), vec(4.0, 0.0, 1.0));
  camera_look(&camera, vec(0.0, 0.0, 1.0), vec(1.0, 0.3, 0.8), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.004, 3.0, 0.1);
  view_make(&view, &camera, &scene, 304, 224);
  count = pick_blocks(&view, 100, 0, 0, 740, entries);
  configure(&test, &view);
  commit_now(&test);
  pass(&test, &view, entries, count);
  wait_passes(&test);

  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* core_reset: rst_n alone after one commit, in the middle of every lane's
   second brick of a pass that reads, and again after two commits with the
   lanes idle. Each reset is followed by a commit of the words still held on
   the APB side and the same pass, which must give the same window and bricks
   both times. The window of that pass is offered from the first cycle after
   the first reset. */
static void case_core_reset(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera_a, camera_b;
  view_t view_a, view_again, view_b;
  uint64_t entries[128], again[128];
  uint16_t after_first[TSDF_PIXELS];
  int count, again_count;

  case_begin(&test, "core_reset");
  scene_room(&scene, 16);
  camera_look(&camera_a, vec(-0.4, 0.6, 1.5), vec(3.4, -0.5, 0.7), DOWN);
  camera_optics(&camera_a, 500.0, 320.0, 240.0, 0.016, 3.0, 0.4);
  camera_look(&camera_b, vec(-0.3, 0.5, 1.5), vec(3.4, 1.5, 0.9), DOWN);
  camera_optics(&camera_b, 500.0, 320.0, 240.0, 0.016, 3.0, 0.4);
  view_make(&view_a, &camera_a, &scene, 300, 230);
  view_make(&view_again, &camera_a, &scene, 330, 250);
  view_make(&view_b, &camera_b, &scene, 310, 240);
  again_count = pick_blocks(&view_again, 14, 2, 2, 801, again);
  again[again_count] = again[0];
  again_count++;

  /* one commit, a pass, the same bricks read again and cut by the reset */
  configure(&test, &view_a);
  commit_now(&test);
  count = pick_blocks(&view_a, 14, 2, 2, 800, entries);
  pass(&test, &view_a, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  send_window(&test, &view_a);
  send_list(&test, entries, count);
  wait_second_brick(&test, count, 0, "core_reset: first core reset");
  tsdf_volume_cut_pass(&test.volume, entries, count);
  reset_core_checked(&test, CHECK_OPEN | CHECK_LANES, &view_again);
  commit_now(&test);
  send_list(&test, again, again_count);
  fuse_pass(&test, &view_again, again, again_count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  memcpy(after_first, test.models[test.model_count - 1], sizeof after_first);

  /* two commits, reset */
  configure(&test, &view_b);
  commit_now(&test);
  count = pick_blocks(&view_b, 14, 2, 2, 802, entries);
  pass(&test, &view_b, entries, count);
  wait_passes(&test);
  /* The pass is done once its model window is out, and its last write-backs may
     still be open. With a stalling fabric the reset below would cut them, and
     the fabric drops a cut write-back, so wait for them to end first. */
  op(&test, OP_WAIT_IDLE, 0, 0, 0);
  configure(&test, &view_a);
  commit_now(&test);
  reset_core(&test);
  commit_now(&test);
  pass(&test, &view_again, again, again_count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  if (memcmp(after_first, test.models[test.model_count - 1], sizeof after_first))
    fail("core_reset: the windows after the two resets differ");
  case_end(&test, root);
}

/* apb_reset: presetn alone in mid-pass leaves the core and its results alone. A
   second APB reset withdraws a commit still pending behind a pass, so the next
   window is fused with the configuration the core holds. Configuration writes
   are refused while a commit is pending. */
static void case_apb_reset(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera_a, camera_b;
  view_t view_a, view_b;
  uint64_t entries[128];
  int count;

  case_begin(&test, "apb_reset");
  scene_room(&scene, 17);
  camera_look(&camera_a, vec(2.0, 1.5, 1.6), vec(-1.6, -0.5, 0.5), DOWN);
  camera_optics(&camera_a, 500.0, 320.0, 240.0, 0.020, 5.0, 0.3);
  camera_look(&camera_b, vec(2.1, 1.4, 1.6), vec(-1.6, -0.6, 0.6), DOWN);
  camera_optics(&camera_b, 500.0, 320.0, 240.0, 0.020, 5.0, 0.3);

  apb_read(&test, REG_ID, ID_VALUE, 0xFFFFFFFFu);
  view_make(&view_a, &camera_a, &scene, 304, 224);
  configure(&test, &view_a);
  commit_now(&test);

  /* configured and hash clear done, which takes 2,048 cycles after reset */
  wait_cycles(&test, 2400);
  apb_read(&test, REG_STATUS, 0x6, 0xE);

  /* APB reset in mid-pass */
  count = pick_blocks(&view_a, 20, 2, 2, 900, entries);
  send_window(&test, &view_a);
  send_list(&test, entries, count);
  wait_cycles(&test, 600);
  reset_apb(&test);
  apb_read(&test, REG_ID, ID_VALUE, 0xFFFFFFFFu);
  apb_read(&test, REG_CONFIG + 4 * CFG_R00, test.apb[CFG_R00], 0xFFFFFFFFu);
  fuse_pass(&test, &view_a, entries, count);
  wait_passes(&test);
  expect_counts(&test);

  /* a commit pending behind a pass refuses writes, then an APB reset drops it */
  view_make(&view_b, &camera_b, &scene, 304, 224);
  configure(&test, &view_b);
  view_make(&view_a, &camera_a, &scene, 288, 240);
  count = pick_blocks(&view_a, 20, 2, 2, 901, entries);
  send_window(&test, &view_a);
  send_list(&test, entries, count);
  wait_cycles(&test, 400);
  op(&test, OP_COMMIT, 0, 0, 0);
  apb_read(&test, REG_STATUS, 0x1, 0x1);
  apb_write(&test, REG_CONFIG + 4 * CFG_T1, float_word(1.0), 1);
  apb_read(&test, REG_CONFIG + 4 * CFG_T1, test.apb[CFG_T1], 0xFFFFFFFFu);
  reset_apb(&test);
  fuse_pass(&test, &view_a, entries, count);
  apb_read(&test, REG_CTRL, 0, 0x1);

  /* the next window still uses the configuration the core holds */
  view_make(&view_a, &camera_a, &scene, 320, 208);
  count = pick_blocks(&view_a, 16, 2, 2, 902, entries);
  pass(&test, &view_a, entries, count);
  wait_passes(&test);
  expect_counts(&test);

  /* a real commit afterwards */
  configure(&test, &view_b);
  commit_now(&test);
  count = pick_blocks(&view_b, 16, 2, 2, 903, entries);
  pass(&test, &view_b, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);

  /* interrupt and access checks */
  apb_read(&test, REG_IRQ_STATUS, 0x3, 0x7);
  apb_write(&test, REG_IRQ_STATUS, 0x7, 0);
  apb_read(&test, REG_IRQ_STATUS, 0x0, 0x7);
  apb_write(&test, REG_IRQ_ENABLE, 0x5, 0);
  apb_read(&test, REG_IRQ_ENABLE, 0x5, 0x7);
  apb_write(&test, REG_ID, 0, 1);
  apb_write(&test, REG_DROP_COUNT, 0, 1);
  apb_write(&test, 0x020, 0, 1);
  apb_read(&test, REG_ID, ID_VALUE, 0xFFFFFFFFu);
  case_end(&test, root);
}

/* commit: a commit that reaches the core in the middle of every lane's second
   brick, taken only after that pass (the window queued behind it uses the new
   words); then commits requested while the next window is loading and after it
   has loaded, which are taken only after that window's pass */
static void case_commit(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera[3];
  view_t view[3];
  uint64_t entries[128];
  int count, n;

  case_begin(&test, "commit");
  scene_room(&scene, 18);
  for (n = 0; n < 3; n++) {
    camera_look(&camera[n], vec(0.0 + 0.03 * n, 0.2 - 0.02 * n, 1.4), vec(3.4, 1.0 + 0.05 * n, 0.8), DOWN);
    camera_optics(&camera[n], 500.0, 320.0, 240.0, 0.012, 4.0, 0.3);
    view_make(&view[n], &camera[n], &scene, 304, 224);
  }
  configure(&test, &view[0]);
  commit_now(&test);

  /* commit behind a running pass */
  configure(&test, &view[1]);
  send_window(&test, &view[0]);
  wait_cycles(&test, 300);
  count = pick_blocks(&view[0], 20, 2, 2, 1000, entries);
  send_list(&test, entries, count);
  wait_second_brick(&test, count, COMMIT_CYCLES, "commit: request");
  op_checked(&test, OP_COMMIT, CHECK_OPEN | CHECK_LANES, 0, 0, 0);
  fuse_pass(&test, &view[0], entries, count);
  commit_taken(&test);
  view_make(&view[1], &camera[1], &scene, 320, 240);
  count = pick_blocks(&view[1], 20, 2, 2, 1001, entries);
  pass(&test, &view[1], entries, count);
  wait_passes(&test);
  op(&test, OP_WAIT_COMMIT, 0, 0, 0);
  wait_cycles(&test, HANDSHAKE_CYCLES);

  /* commit while the next window is loading */
  configure(&test, &view[2]);
  view_make(&view[1], &camera[1], &scene, 304, 224);
  send_window(&test, &view[1]);
  wait_cycles(&test, 40);
  op(&test, OP_COMMIT, 0, 0, 0);
  count = pick_blocks(&view[1], 20, 2, 2, 1002, entries);
  send_list(&test, entries, count);
  fuse_pass(&test, &view[1], entries, count);
  commit_taken(&test);
  view_make(&view[2], &camera[2], &scene, 288, 224);
  count = pick_blocks(&view[2], 20, 2, 2, 1003, entries);
  pass(&test, &view[2], entries, count);
  wait_passes(&test);
  op(&test, OP_WAIT_COMMIT, 0, 0, 0);
  wait_cycles(&test, HANDSHAKE_CYCLES);

  /* commit after the next window has loaded */
  configure(&test, &view[0]);
  view_make(&view[2], &camera[2], &scene, 304, 240);
  send_window(&test, &view[2]);
  wait_cycles(&test, 400);
  op(&test, OP_COMMIT, 0, 0, 0);
  count = pick_blocks(&view[2], 20, 2, 2, 1004, entries);
  send_list(&test, entries, count);
  fuse_pass(&test, &view[2], entries, count);
  commit_taken(&test);
  view_make(&view[0], &camera[0], &scene, 304, 224);
  count = pick_blocks(&view[0], 20, 2, 2, 1005, entries);
  pass(&test, &view[0], entries, count);
  wait_passes(&test);
  op(&test, OP_WAIT_COMMIT, 0, 0, 0);

  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

/* idle_reset: the start-up reset with every lane idle, one commit and one small
   pass, short enough for the four-state simulator */
static void case_idle_reset(const char *root)
{
  test_case_t test;
  scene_t scene;
  camera_t camera;
  view_t view;
  uint64_t entries[32];
  int count;

  case_begin(&test, "idle_reset");
  scene_room(&scene, 19);
  camera_look(&camera, vec(0.0, 0.0, 1.3), vec(3.4, 0.4, 1.0), DOWN);
  camera_optics(&camera, 500.0, 320.0, 240.0, 0.016, 3.0, 0.3);
  view_make(&view, &camera, &scene, 304, 224);
  configure(&test, &view);
  commit_now(&test);
  count = pick_blocks(&view, 4, 1, 1, 1100, entries);
  pass(&test, &view, entries, count);
  wait_passes(&test);
  expect_counts(&test);
  expect_reads(&test);
  case_end(&test, root);
}

int main(int argc, char **argv)
{
  const char *root;
  int n;

  if (argc > 1 && strcmp(argv[1], "-v") == 0) {
    verbose = 1;
    argc--;
    argv++;
  }
  if (argc < 2) {
    fprintf(stderr, "usage: gen_cases [-v] DIRECTORY [RUN...]\n");
    return 2;
  }
  root = argv[1];
  make_directory(root);

  {
    /* every run of the bench, then cases that are written only when named */
    static const struct {
      const char *name;
      void (*build)(const char *root);
      int bench;
    } runs[] = {
      {"workload", case_workload, 1},
      {"stalls", case_stalls, 1},
      {"walls", case_walls, 1},
      {"hash", case_hash, 1},
      {"repeat", case_repeat, 1},
      {"stale", case_stale, 1},
      {"geometry", case_geometry, 1},
      {"core_reset", case_core_reset, 1},
      {"apb_reset", case_apb_reset, 1},
      {"commit", case_commit, 1},
      {"idle_reset", case_idle_reset, 1},
      {"kplane", case_kplane, 0},
    };
    int count = (int)(sizeof runs / sizeof runs[0]), run;

    for (n = 2; n < argc; n++) {
      for (run = 0; run < count && strcmp(argv[n], runs[run].name) != 0; run++)
        ;
      if (run == count) {
        fprintf(stderr, "gen_cases: no run named %s\n", argv[n]);
        return 2;
      }
    }
    for (run = 0; run < count; run++) {
      int wanted = argc == 2 && runs[run].bench;

      for (n = 2; n < argc; n++)
        wanted |= strcmp(argv[n], runs[run].name) == 0;
      if (wanted)
        runs[run].build(root);
    }
  }
  return 0;
}
