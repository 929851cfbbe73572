#include "tsdf_model.h"

static int64_t shift_floor(int64_t x, int bits)
{
  return x >= 0 ? x >> bits : ~(~x >> bits);
}

uint32_t tsdf_seed(unsigned index)
{
  return ((1u << 20) / (129u + 2u * (index & 63u)) + 1u) >> 1;
}

uint32_t tsdf_recip(int32_t z, int *leading)
{
  int lead = 30;
  uint32_t m, r0, p, e;

  if (z <= 0) {
    *leading = 0;
    return 0;
  }

  /* leading one and mantissa */
  while (!((uint32_t)z >> lead & 1u))
    lead--;
  if (lead >= 15)
    m = (uint32_t)z >> (lead - 15);
  else
    m = (uint32_t)z << (15 - lead);

  /* seed and one Newton step */
  r0 = tsdf_seed((m >> 9) & 63u);
  p = (m * r0) >> 12;
  e = 65536u - p;
  *leading = lead;
  return (r0 * e) >> 12;
}

void tsdf_project(const tsdf_frame_t *frame, int32_t z, int32_t nu, int32_t nv,
                  unsigned u0, unsigned v0, tsdf_proj_t *proj)
{
  int lead;
  uint32_t r1;
  int64_t pu, pv, du, dv;

  proj->inside = 0;
  proj->pix = 0;
  proj->z12 = (int32_t)shift_floor(z, 8);

  /* near limit */
  if (z < frame->znear || z <= 0)
    return;

  /* projection */
  r1 = tsdf_recip(z, &lead);
  pu = shift_floor((int64_t)nu * r1, 7 + lead);
  pv = shift_floor((int64_t)nv * r1, 7 + lead);

  /* window test */
  du = pu - (int64_t)(u0 & 0xFFFFu);
  dv = pv - (int64_t)(v0 & 0xFFFFu);
  if (du < 0 || du > 31 || dv < 0 || dv > 31)
    return;
  proj->inside = 1;
  proj->pix = (int)(32 * dv + du);
}

uint32_t tsdf_update(const tsdf_frame_t *frame, uint16_t dep, int32_t z12,
                     uint32_t voxel, int *near, uint16_t *zm)
{
  int32_t sdf, sample, dist, weight, count, n, q, r;
  int32_t next_dist, next_weight, magnitude;

  *near = 0;
  *zm = 0xFFFF;

  /* no measurement, far behind the surface */
  if (dep == 0)
    return voxel;
  sdf = (int32_t)dep - z12;
  if (sdf < -frame->mu)
    return voxel;

  /* sample */
  if (sdf > frame->mu)
    sdf = frame->mu;
  sample = (int32_t)shift_floor((int64_t)sdf * frame->inv, 4);

  /* weighted mean, rounded half to even */
  dist = (int32_t)(int16_t)(uint16_t)(voxel & 0xFFFFu);
  weight = (int32_t)((voxel >> 16) & 0xFFu);
  count = weight + 1;
  n = weight * dist + sample;
  q = n / count;
  if (n % count != 0 && n < 0)
    q--;
  r = n - q * count;
  next_dist = q;
  if (2 * r > count || (2 * r == count && (q & 1)))
    next_dist++;
  next_weight = weight < 255 ? weight + 1 : 255;

  /* near surface */
  magnitude = next_dist < 0 ? -next_dist : next_dist;
  if (magnitude < frame->band) {
    *near = 1;
    *zm = z12 > 65535 ? 0xFFFF : (uint16_t)z12;
  }

  return (voxel & 0xFF000000u) | ((uint32_t)next_weight << 16) |
         ((uint32_t)next_dist & 0xFFFFu);
}
