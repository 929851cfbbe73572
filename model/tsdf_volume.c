#include <stdlib.h>
#include <string.h>

#include "tsdf_volume.h"

#define HASH_EMPTY 0x7FFFFFFFFFull

uint64_t tsdf_entry(int bx, int by, int bz, int brick)
{
  return ((uint64_t)(brick != 0) << 32) | ((uint64_t)((unsigned)bz & 511u) << 18) |
         ((uint64_t)((unsigned)by & 511u) << 9) | (uint64_t)((unsigned)bx & 511u);
}

static int sign_extend9(unsigned value)
{
  return (int)((value & 511u) ^ 256u) - 256;
}

void tsdf_entry_block(uint64_t entry, int *bx, int *by, int *bz)
{
  *bx = sign_extend9((unsigned)entry);
  *by = sign_extend9((unsigned)(entry >> 9));
  *bz = sign_extend9((unsigned)(entry >> 18));
}

uint32_t tsdf_stale_word(unsigned index, unsigned voxel)
{
  uint32_t key = (index << 9) | voxel;

  return 0x7F000000u | ((uint32_t)(key * 2654435761u) >> 8);
}

void tsdf_fuse_brick(const tsdf_frame_t *frame, int bx, int by, int bz,
                     const uint16_t depth[TSDF_PIXELS], unsigned u0, unsigned v0,
                     uint32_t brick[TSDF_VOXELS], uint16_t model[TSDF_PIXELS],
                     tsdf_fuse_stats_t *stats)
{
  int32_t z0, nu0, nv0;
  tsdf_proj_t proj;
  int n, near;
  uint16_t zm;

  if (stats) {
    stats->inside = 0;
    stats->near = 0;
  }
  tsdf_origin(frame, bx, by, bz, &z0, &nu0, &nv0);

  for (n = 0; n < TSDF_VOXELS; n++) {
    uint32_t i = n & 7, j = (n >> 3) & 7, k = n >> 6;
    int32_t z, nu, nv;

    /* forms of voxel (i, j, k), wrapping at 32 bits */
    z = (int32_t)((uint32_t)z0 + i * (uint32_t)frame->step_z[0] +
                  j * (uint32_t)frame->step_z[1] + k * (uint32_t)frame->step_z[2]);
    nu = (int32_t)((uint32_t)nu0 + i * (uint32_t)frame->step_u[0] +
                   j * (uint32_t)frame->step_u[1] + k * (uint32_t)frame->step_u[2]);
    nv = (int32_t)((uint32_t)nv0 + i * (uint32_t)frame->step_v[0] +
                   j * (uint32_t)frame->step_v[1] + k * (uint32_t)frame->step_v[2]);

    tsdf_project(frame, z, nu, nv, u0, v0, &proj);
    if (!proj.inside)
      continue;
    if (stats)
      stats->inside++;

    brick[n] = tsdf_update(frame, depth[proj.pix], proj.z12, brick[n], &near, &zm);
    if (!near)
      continue;
    if (stats)
      stats->near++;
    if (model && zm < model[proj.pix])
      model[proj.pix] = zm;
  }
}

int tsdf_volume_init(tsdf_volume_t *volume)
{
  memset(volume, 0, sizeof *volume);
  volume->pool = calloc((size_t)TSDF_INDICES * TSDF_VOXELS, sizeof *volume->pool);
  if (!volume->pool)
    return -1;
  memset(volume->known, 1, sizeof volume->known);
  tsdf_volume_reset_core(volume);
  return 0;
}

void tsdf_volume_free(tsdf_volume_t *volume)
{
  free(volume->pool);
  volume->pool = NULL;
}

void tsdf_volume_pool_stale(tsdf_volume_t *volume)
{
  unsigned index, n;

  for (index = 0; index < TSDF_INDICES; index++) {
    for (n = 0; n < TSDF_VOXELS; n++)
      volume->pool[index * TSDF_VOXELS + n] = tsdf_stale_word(index, n);
    volume->known[index] = 1;
  }
}

void tsdf_volume_reset_core(tsdf_volume_t *volume)
{
  int bucket;

  for (bucket = 0; bucket < TSDF_BUCKETS; bucket++) {
    volume->hash[bucket][0] = HASH_EMPTY;
    volume->hash[bucket][1] = HASH_EMPTY;
  }
  volume->next_free = 0;
  volume->drop_count = 0;
  volume->pass_count = 0;
  volume->read_count = 0;
  volume->configured = 0;
  memset(&volume->frame, 0, sizeof volume->frame);
}

void tsdf_volume_commit(tsdf_volume_t *volume, const uint32_t words[CFG_WORDS])
{
  tsdf_frame_constants(words, &volume->frame);
  volume->configured = 1;
}

/* probe order: bucket h to h+3, way 0 before way 1 */
static int find(const tsdf_volume_t *volume, uint64_t entry, unsigned *slot, int *way)
{
  uint64_t block = (entry & 0x7FFFFFFull) << 12;
  unsigned home;
  int probe;

  if (!(entry >> 32 & 1))
    return TSDF_ENTRY_IGNORED;
  home = tsdf_hash((unsigned)entry, (unsigned)(entry >> 9), (unsigned)(entry >> 18));

  for (probe = 0; probe < TSDF_PROBES; probe++) {
    *slot = (home + probe) & (TSDF_BUCKETS - 1);
    for (*way = 0; *way < TSDF_WAYS; (*way)++) {
      uint64_t stored = volume->hash[*slot][*way];

      /* An empty way holds all ones, so its coordinates equal block (-1, -1, -1).
         We test the index first to avoid a false hit on that block. */
      if ((stored & 0xFFF) == TSDF_INDEX_EMPTY)
        return volume->next_free >= TSDF_INDEX_EMPTY ? TSDF_ENTRY_DROPPED : TSDF_ENTRY_NEW;
      if ((stored & ~0xFFFull) == block)
        return TSDF_ENTRY_HIT;
    }
  }
  return TSDF_ENTRY_DROPPED;
}

int tsdf_volume_probe(const tsdf_volume_t *volume, uint64_t entry, unsigned *bucket)
{
  int way;

  *bucket = 0;
  return find(volume, entry, bucket, &way);
}

int tsdf_volume_lookup(tsdf_volume_t *volume, uint64_t entry, unsigned *index)
{
  unsigned slot = 0;
  int way = 0;
  int outcome = find(volume, entry, &slot, &way);

  if (outcome == TSDF_ENTRY_HIT) {
    *index = (unsigned)(volume->hash[slot][way] & 0xFFF);
  } else if (outcome == TSDF_ENTRY_NEW) {
    *index = volume->next_free++;
    volume->hash[slot][way] = ((entry & 0x7FFFFFFull) << 12) | *index;
  } else if (outcome == TSDF_ENTRY_DROPPED && volume->drop_count < 65535) {
    volume->drop_count++;
  }
  return outcome;
}

void tsdf_volume_pass(tsdf_volume_t *volume, const uint16_t depth[TSDF_PIXELS],
                      unsigned u0, unsigned v0, const uint64_t *entries,
                      int count, uint16_t model[TSDF_PIXELS])
{
  int entry, p;

  for (p = 0; p < TSDF_PIXELS; p++)
    model[p] = TSDF_FAR;

  for (entry = 0; entry < count; entry++) {
    unsigned index;
    int outcome = tsdf_volume_lookup(volume, entries[entry], &index);
    uint32_t *brick;
    int bx, by, bz;

    if (outcome == TSDF_ENTRY_IGNORED || outcome == TSDF_ENTRY_DROPPED)
      continue;

    brick = volume->pool + (size_t)index * TSDF_VOXELS;
    if (outcome == TSDF_ENTRY_NEW) {
      memset(brick, 0, TSDF_VOXELS * sizeof *brick);
      volume->known[index] = 1;
    } else {
      volume->read_count++;
    }
    tsdf_entry_block(entries[entry], &bx, &by, &bz);
    tsdf_fuse_brick(&volume->frame, bx, by, bz, depth, u0, v0, brick, model, NULL);
  }

  volume->pass_count++;
}

void tsdf_volume_cut_pass(tsdf_volume_t *volume, const uint64_t *entries, int count)
{
  int entry;

  for (entry = 0; entry < count; entry++) {
    unsigned index;
    int outcome = tsdf_volume_lookup(volume, entries[entry], &index);

    if (outcome == TSDF_ENTRY_HIT || outcome == TSDF_ENTRY_NEW)
      volume->known[index] = 0;
  }
}
